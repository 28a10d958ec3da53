include = ["signoff/birdwing_sfn.limits.toml", "signoff/birdwing_sfn.common.toml"]
design = "design.json"

[files]
synth = "build/synth/birdwing_sfn.v"
def = "build/pnr/final/birdwing_sfn.def"
gds = "build/pnr/final/birdwing_sfn.gds"

# The chip's pin order, that of release 1.0, against the one built from this layout
[[rebuilt]]
committed = "handoff/birdwing_sfn_pins.csv"
built = "build/views/birdwing_sfn_pins.csv"

# The mix of the interface's Throughput section at NUM_VC = 4: two VCs with a short frame every 200
# to 1,000 cycles beside one that sends full frames back to back
[[goal]]
figure = "bench_mixed_tx_words_per_72"
min = 64

[[goal]]
figure = "bench_mixed_rx_words_per_72"
min = 64

# Short frames of 1 to 10 words on VCs 0 to 2 beside full frames on VC 3, clean and with a data word
# lost on one link: the words in 72 cycles that the link's framing allows (interface, Throughput,
# Short frames), for the direction and for the busy VC
[[goal]]
figure = "bench_short_frames_rx_words_per_72"
min = 64.40

[[goal]]
figure = "bench_short_frames_busy_vc_rx_words_per_72"
min = 51.20

[[goal]]
figure = "bench_short_frames_lost_word_rx_words_per_72"
min = 64.40

[[goal]]
figure = "bench_short_frames_lost_word_busy_vc_rx_words_per_72"
min = 51.20

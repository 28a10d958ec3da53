# Release 1.1: the functional ECO on the routed 1.0 layout (shared slots granted by use), judged on
# the patched copy of the RTL and bench that make eco-src writes
include = ["signoff/birdwing_sfn.limits.toml", "signoff/birdwing_sfn.common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/birdwing_sfn.v"
def = "build/eco/pnr/final/birdwing_sfn.def"
gds = "build/eco/pnr/final/birdwing_sfn.gds"

[frozen]
start = "build/pnr/final/birdwing_sfn.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_vc_rx.recent*",
  "u_vc_rx.use_*",
  "u_vc_rx._*",
  "u_vc_rx.clockgate$_140", "u_vc_rx.clockgate$_141", "u_vc_rx.clockgate$_142", "u_vc_rx.clockgate$_143",
  "clkbuf_leaf_0_u_vc_rx__0161_", "clkbuf_*_u_vc_rx__0163_", "clkbuf_*_u_vc_rx__0164_", "clkbuf_*_u_vc_rx__0165_", "clkbuf_*_u_vc_rx__0166_",
  "rebuffer2778", "rebuffer7535",
]
reason = """The ECO replaces the 40 accept timers of u_vc_rx (recent) by 32 use registers (use_count, use_last) and rewrites the shared-grant, RETURN and shared-clock logic around them. Removed: the timers, the 171 gates of u_vc_rx that only their logic used, four of their eight clock gates with the two-inverter trees below them (the other four clock the use registers, 8 each, straight from the gate), a tree leaf of the other four whose three timers went, and two repair buffers on nets whose loads changed. Added: the use registers, which are clock-tree sinks. The goals below hold cells_moved and cells_resized at 0, so no start cell that stays has moved or changed."""

# The mix of the interface's Throughput section at NUM_VC = 4: two VCs with a short frame every 200
# to 1,000 cycles beside one that sends full frames back to back
[[goal]]
figure = "bench_mixed_tx_words_per_72"
min = 64

[[goal]]
figure = "bench_mixed_rx_words_per_72"
min = 64

# ECO size: no start cell moved or resized, and at most 700 cells added (the first layout of the
# ECO added 538, with 159 repair and hold buffers among them)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 700

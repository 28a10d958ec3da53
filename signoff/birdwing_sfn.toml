include = ["signoff/birdwing_sfn.limits.toml", "signoff/birdwing_sfn.common.toml"]
design = "design.json"

[files]
synth = "build/synth/birdwing_sfn.v"
def = "build/pnr/final/birdwing_sfn.def"
gds = "build/pnr/final/birdwing_sfn.gds"

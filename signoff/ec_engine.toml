include = ["signoff/ec_engine.limits.toml", "signoff/ec_engine.power.toml", "signoff/ec_engine.common.toml"]
design = "design.json"
patience = 3

# the respin: the current RTL built from scratch by make flow
[files]
synth = "build/ec_engine/1_synth.v"
def = "build/ec_engine/11_final.def"
gds = "build/ec_engine/11_final.gds"

include = ["signoff/ec_engine.limits.toml", "signoff/ec_engine_r12.power.toml", "signoff/ec_engine.common.toml"]
design = "design.json"
patience = 3

# the specification's grade, 155 MHz, on the layout of make flow OUTLINE=r12 (closed at 180 MHz)
[files]
synth = "build/ec_engine_r12/1_synth.v"
def = "build/ec_engine_r12/11_final.def"
gds = "build/ec_engine_r12/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.451" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "6.451" }

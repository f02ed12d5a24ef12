include = ["signoff/ec_engine.limits.toml", "signoff/ec_engine_r12.power.toml", "signoff/ec_engine.common.toml"]
name = "ec_engine_r12_f180"
design = "design_f180.json"
patience = 3

# the 180 MHz grade on the same layout as signoff/ec_engine_r12.toml
[files]
synth = "build/ec_engine_r12/1_synth.v"
def = "build/ec_engine_r12/11_final.def"
gds = "build/ec_engine_r12/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "5.555" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "5.555" }

# the grade's own bar on top of the specification's limits
[[goal]]
figure = "period_ns"
max = 5.555

# power on the sustained workload, no more than release 1.2 drew at 155 MHz
[[goal]]
figure = "power_mw"
max = 102.8

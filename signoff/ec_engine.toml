include = ["signoff/ec_engine.limits.toml", "signoff/ec_engine.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ec_engine/1_synth.v"
def = "build/ec_engine/11_final.def"
gds = "build/ec_engine/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after global placement"

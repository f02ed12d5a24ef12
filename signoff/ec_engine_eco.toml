include = ["signoff/ec_engine.limits.toml", "signoff/ec_engine.power.toml", "signoff/ec_engine.common.toml"]
name = "ec_engine_eco"
design = "design.json"
patience = 3

# release 1.2: the metal-only ECO of release 1.1 (make eco), checked for equivalence against the
# resynthesized RTL of the respin
[files]
synth = "build/ec_engine/1_synth.v"
def = "build/ec_engine_eco/11_final.def"
gds = "build/ec_engine_eco/11_final.gds"

[frozen]
start = "build/release_1_1/src/build/ec_engine/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
# layers held as released; the patch's routing changes Metal1 to Metal5 and Via1 to Via4 (make mask_list)
layers = ["TopVia1", "TopMetal1"]
except = [
  # all-ones detect of the error count, pairs of failed_q bits
  "spare_centre_2_nand2_0", "spare_centre_2_a21oi_0", "spare_centre_2_nand2_1", "spare_centre_7_nand2_0",
  "spare_centre_6_a21oi_0", "spare_centre_6_nand2_0", "spare_centre_7_nand2_1", "spare_centre_6_nand2_1",
  # all-ones detect, groups of four bits
  "spare_centre_2_nor2_0", "spare_centre_2_nor2_1", "spare_centre_6_nor2_0", "spare_centre_6_nor2_1",
  # all-ones detect, halves, and the error increment held off at all ones
  "spare_centre_2_and2_0", "spare_centre_6_and2_0", "spare_centre_7_o21ai_0", "spare_centre_7_and2_0",
  # ID read of 0xec02: address 0x00 selected, bit 0 cleared, bit 1 set
  "spare_lane_1_and2_0", "spare_lane_1_mux2_0", "spare_lane_1_or2_0",
  # loads whose input pin moves to a spare's output: the carry chain's error increment input
  "_065834_", "_065835_",
  # loads whose input pin moves to a spare's output: D of the ring output register, bits 0 and 1
  "u_ring_node.out_data_q[0]$_DFF_PP0_", "u_ring_node.out_data_q[1]$_DFF_PP0_",
]
reason = "eco/patch.tcl connects the listed spare cells for the saturating error count and the new ID, and moves one input pin of each listed load to a spare output; no cell is added, removed, moved or resized"

# the ECO's own targets: a metal-only change, and the bench's saturation run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_saturation_groups"
min = 65536

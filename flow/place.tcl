source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/3_pdn.odb
set_dont_use $dont_use_cells

# synthesis buffers go, placement and repair size the nets anew
remove_buffers

# a first spread of every cell, before the slice placement fixes the lane registers
global_placement -density $target_density -routability_driven

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

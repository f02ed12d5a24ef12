set odb_file $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)

read_db $odb_file
file mkdir $out_dir
write_verilog $out_dir/ec_engine.v

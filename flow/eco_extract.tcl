# Capelin-RPE ECO parasitics

# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own, and the repair sessions read its SPEF.
source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/eco
file mkdir $out_dir
set_thread_count $threads

# Read the routed database
read_libraries $clock_vts $corners
read_db $build_dir/route/${design}_route.odb

# Extract and write the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_start.spef
progress eco "routed parasitics extracted"

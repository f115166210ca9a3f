# Top-level fill, final database, DEF, netlist and parasitics

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(TOP_THREADS)
load_stage eco_shift

# Fillers only, because decaps placed after routing can break spacing to the wires.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extraction drops the router's patches from the block, so it comes after the database and DEF.
# M8 and M9 have no resistance in the platform's table, which would stop extraction of the mesh.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_constraints func
stage_summary final

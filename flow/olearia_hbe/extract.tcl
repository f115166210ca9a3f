# Parasitics of a routed top database (HBE_EXTRACT_STAGE, route by default) for an ECO pass, in a
# session of its own

source $::env(HBE_ROOT)/flow/common/setup.tcl
set_thread_count $::env(TOP_THREADS)
set stage [expr {[info exists ::env(HBE_EXTRACT_STAGE)] ? $::env(HBE_EXTRACT_STAGE) : "route"}]
load_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_${stage}.spef

# Worst setup paths of the routed top at SS on its own extraction

source $::env(HBE_ROOT)/flow/common/setup.tcl
set_thread_count $::env(TOP_THREADS)
load_stage route
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints func
# The ECO stage writes eco_route.spef (eco_routed.spef before run T11).
set spef $::build_dir/eco_route.spef
if {![file exists $spef]} { set spef $::build_dir/eco_routed.spef }
read_spef $spef

puts "routed worst setup [format %.1f [worst_slack -max]] ps"
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin slew cap net} -digits 3 \
  > $::env(CORR_OUT)/routed_paths.rpt

# Global-route estimate of the top at SS, timed along the worst routed paths

source $::env(HBE_ROOT)/flow/common/setup.tcl
set_thread_count $::env(TOP_THREADS)
load_stage grt
if {[info exists ::env(CORR_RC)]} {
  source $::env(CORR_RC)
}
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints func
set tag $::env(CORR_TAG)
set out $::env(CORR_OUT)
estimate_parasitics -global_routing -spef_file $out/${tag}_estimate.spef
puts "$tag worst setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"

report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin slew cap net} -digits 3 > $out/${tag}_worst.rpt

# Same pins and edges as the routed paths
set file [open $::env(CORR_THROUGHS)]
set report $out/${tag}_paths.rpt
file delete $report
while {[gets $file line] >= 0} {
  report_checks -path_delay max -format full_clock_expanded -fields {input_pin slew cap net} -digits 3 \
    {*}$line >> $report
}
close $file

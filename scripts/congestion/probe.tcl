# Global route of a top database with few rip-up passes, for the overflow and where it lies
# (HBE_PROBE_DB, HBE_PROBE_PASSES, report in HBE_BUILD/congestion_probe.rpt)

source $::env(HBE_ROOT)/flow/common/setup.tcl
read_db $::env(HBE_PROBE_DB)
source $::platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 $::env(TOP_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(TOP_ROUTE_ADJUSTMENT_UPPER)
global_route -congestion_iterations $::env(HBE_PROBE_PASSES) -allow_congestion -verbose \
  -congestion_report_file $build_dir/congestion_probe.rpt

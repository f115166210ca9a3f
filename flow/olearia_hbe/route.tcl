# Top-level routing on M2 to M7, global with repair (HBE_STEP=global) or detailed (HBE_STEP=detail)

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(TOP_THREADS)
set reports $build_dir/reports
file mkdir $reports

if {$::env(HBE_STEP) eq "global"} {

  load_stage scan_hold
  set_routing_layers -signal M2-M7 -clock M4-M7
  # The kit's layer RC prices the SRAM write-data crossings 16% low in C, because they run as
  # coupled bundles (run T10: -10.4 ps at global route, -58.0 ps extracted), so the global-route
  # estimates use a fit to T10's extraction.
  source $::env(HBE_ROOT)/flow/olearia_hbe/layer_rc.tcl
  # Every crossing between the SRAM channels runs on M6 over the columns, so the upper layers keep
  # a smaller reserve (run T7: 23 extra iterations without convergence at 0.25 on every layer).
  set_global_routing_layer_adjustment M2-M5 $::env(TOP_ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M6-M7 $::env(TOP_ROUTE_ADJUSTMENT_UPPER)
  set ::clock_tree_built 1
  # As after the tree, the SDC is read on placement parasitics, because it picks its port
  # budgets' reference registers when it is read.
  estimate_parasitics -placement
  read_constraints func
  set_dont_use $::env(TOP_REPAIR_DONT_USE)
  set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay* u_map_ram_clock* u_map_select_clock*}]

  # Layers are assigned by resistance, critical nets first. With the plain assignment the repaired
  # select and write-data nets came back on M2 and M3 after routing again (run T7: -104 ps before
  # repair, -170 ps after it and the second route; with this, -50 ps and -27 ps).
  global_route -congestion_report_file $reports/grt_congestion.rpt -verbose -resistance_aware \
    -critical_nets_percentage $::env(TOP_ROUTE_CRITICAL_NETS)
  # The kit's technology LEF has no antenna rules, so this is expected to find nothing.
  repair_antennas
  check_antennas

  estimate_parasitics -global_routing
  stage_summary grt_before_repair
  # The incremental router stopped in the first timing move of this repair, twice (GRT-0228 and
  # GRT-0229, an edge usage of 65535 against its limit, run T7). Repair therefore works on the
  # global routes as they stand, and the design is routed again after it. The repeaters for long
  # wires went in at placement and after the tree, so none are asked for here.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # This repair times func alone, where the shift stage's hold buffers on scan_in and reset paths
  # carry no timed path. In run T8 it took 43 buffers out, and shift hold went from +20.6 ps after
  # the shift stage to -26.6 ps after extraction, on a scan_in path with no hold buffer left
  # between its port buffer and the flop. It therefore removes none.
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20
  detailed_placement
  global_route -congestion_report_file $reports/grt_congestion_repair.rpt -verbose -resistance_aware \
    -critical_nets_percentage $::env(TOP_ROUTE_CRITICAL_NETS)
  global_connect
  check_placement -verbose
  save_stage grt
  estimate_parasitics -global_routing
  stage_summary grt

} else {

  load_stage grt
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
    -drc_report_iter_step 5 -verbose 1
  check_antennas
  save_stage route
}

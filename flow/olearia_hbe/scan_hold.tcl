# Top-level hold repair in shift mode

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(TOP_THREADS)
set ::clock_tree_built 1


# scan_en stays at 1 here, as sign-off holds it. Left free, it would let the shift pass time every
# D path as well and ask for thousands of hold buffers on paths that no shift uses.
load_stage post_cts
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock {*}[clock_wire_rc]
read_constraints shift
set_dont_use $::env(TOP_DONT_USE)
estimate_parasitics -placement
set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay* u_map_ram_clock*}]

# The pass stops at its buffer budget (RSZ-0060) rather than fail the stage, and what is left
# stays for sign-off to report.
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 5} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "olearia_hbe scan_hold: $message"
}

detailed_placement
check_placement -verbose
global_connect
save_stage scan_hold
estimate_parasitics -placement
stage_summary scan_hold

# Top-level hold repair in shift mode

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(TOP_THREADS)
set ::clock_tree_built 1


# scan_en stays at 1 here, as sign-off holds it. Left free, it would let the shift pass time every
# D path as well and ask for thousands of hold buffers on paths that no shift uses.
load_stage post_cts
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock {*}[clock_wire_rc]
# The SDC picks the register nearest the mean clock arrival as each port budget's reference when
# it is read, so the wires carry parasitics by then, as in sign-off, which reads its extraction
# first. Read on bare wires, the pick for scan_in[23] sat 48 ps later than sign-off's (run T10).
estimate_parasitics -placement
read_constraints shift
set_dont_use $::env(TOP_REPAIR_DONT_USE)
estimate_parasitics -placement
set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay* u_map_ram_clock* u_map_select_clock*}]

# The pass stops at its buffer budget (RSZ-0060) rather than fail the stage, and what is left
# stays for sign-off to report.
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 5} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "olearia_hbe scan_hold: $message"
}

# Delay stages where repair_timing does not reach
# scan_en is held at 1 above, so its own paths into the partitions' SE pins are not timed; they
# count at the edges where scan_en changes (flat timing, run T8: hold -31.1 ps at FF, 44 of 46
# endpoints behind the partitions' scan_en pins). Removal from hresetn into the AHB reset
# synchronizer, which the hold pass does not repair, missed by 5.8 ps at SS in T8's sign-off.
source $::env(HBE_ROOT)/flow/olearia_hbe/eco_procs.tcl
source $::env(HBE_ROOT)/flow/olearia_hbe/map_channels.tcl
unset_case_analysis [get_ports scan_en]
foreach chan {u_chan0 u_chan1 u_chan2 u_chan3} {
  delay_ahead_of [list [$block findITerm $chan/scan_en]] ${chan}_scan_en delay 1
}
set_case_analysis 1 [get_ports scan_en]
# Every load of the net into the synchronizer's first stage: the second stage and the AHB
# slave's address-phase flag take the same reset.
set reset_net [[$block findITerm u_ahb_reset_sync.u_stage1/SETN] getNet]
delay_ahead_of [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] hresetn delay 1

detailed_placement
check_placement -verbose
global_connect
save_stage scan_hold
estimate_parasitics -placement
stage_summary scan_hold

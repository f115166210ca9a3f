# Top-level repair on the built trees, in func mode

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(TOP_THREADS)
set ::clock_tree_built 1

load_stage cts
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock {*}[clock_wire_rc]
# The port budgets count from the mean register arrival, so the SDC is read once the tree exists.
# The SDC picks the register nearest the mean clock arrival as each port budget's reference when
# it is read, so the wires carry parasitics by then, as in sign-off, which reads its extraction
# first. Read on bare wires, the pick for scan_in[23] sat 48 ps later than sign-off's (run T10).
estimate_parasitics -placement
read_constraints func
set_dont_use $::env(TOP_REPAIR_DONT_USE)
estimate_parasitics -placement
stage_summary cts

# Cells placed by the clock tree script
set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay* u_map_ram_clock* u_map_select_clock*}]

# Scan enable clusters first, so that repair sizes the tree above them
source $::env(HBE_ROOT)/flow/olearia_hbe/map_channels.tcl
source $::env(HBE_ROOT)/flow/olearia_hbe/scan_enable.tcl
scan_enable_clusters $::env(TOP_SCAN_ENABLE_LOADS) $::env(TOP_SCAN_ENABLE_BUFFER)
estimate_parasitics -placement

# Nets that both modes hold constant (test_mode, scan_en) are repaired too, as at placement.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(TOP_SLEW_MARGIN)
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20

detailed_placement
check_placement -verbose
global_connect
check_constraints
save_stage post_cts
estimate_parasitics -placement
stage_summary post_cts

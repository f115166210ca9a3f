# Top-level ECO on the routed database: repair on extracted parasitics, then route what changed

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(TOP_THREADS)
set reports $build_dir/reports
file mkdir $reports

# Parasitics of the routed design
# Extraction drops the router's patches from the block that it reads, after which detailed
# routing found broken connections on thousands of untouched nets. The design is therefore
# extracted by a session of its own.
exec openroad -no_init -no_splash -threads $::env(TOP_THREADS) -exit \
  $::env(HBE_ROOT)/flow/olearia_hbe/extract.tcl >@ stdout 2>@ stderr

load_stage route
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
# The SDC picks the register nearest the mean clock arrival as each port budget's reference when
# it is read, so the extraction is read first, as in sign-off. Read on bare wires, the pick for
# scan_in[23] sat 48 ps later than sign-off's (run T10).
read_spef $build_dir/eco_route.spef
read_constraints func
set_dont_use $::env(TOP_REPAIR_DONT_USE)
set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay* u_map_ram_clock* u_map_select_clock*}]
stage_summary eco_routed

proc misses {} {
  return [list [worst_slack -corner SS -max] [worst_slack -corner FF -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [misses] setup hold slews caps
puts [format "olearia_hbe eco: routed setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $caps]

if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
  puts "olearia_hbe eco: nothing to repair"
  save_stage eco
  exit
}

# Cells before the repair, by name, with their footprint (the master without its Vt) and location
source $::env(HBE_ROOT)/flow/olearia_hbe/eco_procs.tcl
source $::env(HBE_ROOT)/flow/olearia_hbe/map_channels.tcl
set before [cell_record]

# Slew first, because repair_design stopped on the router's restored guides (RSZ-0074) once
# cells had been swapped. The held scan nets are repaired too (run T10: 0.355 ns at FF on the SE
# pins of lane 3's aligner words, on a net that both modes hold constant). The plan's 80 um
# repeater spacing is not asked for here: on T10's routed database it found 720 long wires and
# inserted 732 buffers, and routing that many nets again is what lost setup in T8's ECO.
global_route -start_incremental
repair_routed_slew 0
split_slew_nets $::env(TOP_SLEW_SPLIT_BUFFER) eco

# Setup by Vt swaps first, because a Vt flavour has the same pins and its nets keep their wires
# below. With every move allowed, run T8's ECO brought setup to +10.2 ps on the extracted
# figures, but the 244 nets it routed again came back longer and setup read -106.7 ps after
# extraction. A second pass may size what is left, without new buffers or clones. A cell swap
# outside the incremental router's window crashes it (addDirtyNet).
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -sequence vt_swap
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal

# Hold takes a margin of 5 ps here, not the stages' 15 ps: on T8's routed database, which met
# hold by 1.2 ps, the full margin asked for 896 buffers and as many nets to route again.
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Only new and resized cells move in legalization, and only the nets on new, resized or moved
# cells are routed again.
set changed [legalize_changed $before]
set nets [unroute_changed $before]
puts "olearia_hbe eco: $changed new or resized cells, $nets nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
check_antennas
save_stage eco

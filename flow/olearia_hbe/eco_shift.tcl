# Top-level ECO in shift mode on extracted parasitics, after the func pass, then route what changed.
# Each pass takes one corner (HBE_CORNERS), from HBE_ECO_INPUT to HBE_ECO_OUTPUT.

source $::env(HBE_ROOT)/flow/common/setup.tcl
set_thread_count $::env(TOP_THREADS)
set reports $build_dir/reports
file mkdir $reports
set input $::env(HBE_ECO_INPUT)
set output $::env(HBE_ECO_OUTPUT)
set corner [lindex $corners 0]

# The port budgets count from the register nearest the mean clock arrival at every corner in the
# session, picked when the SDC is read. Sign-off times each corner alone on its extraction, so each
# pass does the same, on the extraction of its own input (run T10: the shift stage met hold from
# scan_in[23] on a reference register picked without wires, sign-off's sat 48 ps earlier and
# found -26.9 ps at SS).
if {[llength $corners] != 1} {
  error "olearia_hbe eco_shift: one corner per pass, not $corners"
}
set ::env(HBE_EXTRACT_STAGE) $input
exec openroad -no_init -no_splash -threads $::env(TOP_THREADS) -exit \
  $::env(HBE_ROOT)/flow/olearia_hbe/extract.tcl >@ stdout 2>@ stderr

load_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
# The extraction comes before the SDC, which picks its reference registers when it is read.
read_spef $build_dir/eco_$input.spef
read_constraints shift
set_dont_use $::env(TOP_REPAIR_DONT_USE)
set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay* u_map_ram_clock* u_map_select_clock*}]
proc shift_summary {tag} {
  set line [format "olearia_hbe eco_shift %s at %s: setup %.1f ps, hold %.1f ps (TNS %.1f ps), %d slew misses" \
    $tag $::corner [worst_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count]]
  puts $line
  return $line
}
shift_summary routed
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/${output}_routed_hold_$corner.rpt

source $::env(HBE_ROOT)/flow/olearia_hbe/eco_procs.tcl
source $::env(HBE_ROOT)/flow/olearia_hbe/map_channels.tcl
set before [cell_record]

global_route -start_incremental

# Slew on the extraction of the last pass's routes, which the func pass could only estimate for
# its own new nets
repair_routed_slew 1
split_slew_nets $::env(TOP_SLEW_SPLIT_BUFFER) $output

# Hold in shift, with scan_en held at 1 as sign-off holds it
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "olearia_hbe eco_shift: $message"
}

# Delay stages where repair_timing does not reach
# The paths from scan_en into the SE pins count when a tester switches between shift and capture
# with test_clk running (flat run of T10: -15.1 ps at SS into six cfg_threshold SE pins), and
# removal from hresetn is not repaired by the hold pass.

# SE pins of the top's flops and the partitions' scan_en pins that fall short, by net
unset_case_analysis [get_ports scan_en]
set short [dict create]
foreach chan {u_chan0 u_chan1 u_chan2 u_chan3} {
  set iterm [$block findITerm $chan/scan_en]
  if {[pin_slack_min [$iterm getName /]] < $::env(TOP_HOLD_MARGIN)} {
    dict lappend short [[$iterm getNet] getName] $iterm
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set slack [get_property [get_pins [$iterm getName /]] slack_min]
  if {[string is double -strict $slack] && $slack < $::env(TOP_HOLD_MARGIN)} {
    dict lappend short [[$iterm getNet] getName] $iterm
  }
}
set group 0
dict for {net iterms} $short {
  delay_ahead_of $iterms scan_enable_group$group eco_${corner}_delay 0
  incr group
}
set_case_analysis 1 [get_ports scan_en]

# Every load of the net into the AHB reset synchronizer's first stage
set reset_net [[$block findITerm u_ahb_reset_sync.u_stage1/SETN] getNet]
delay_ahead_of [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] hresetn eco_${corner}_delay 0
# New nets count without parasitics here.
shift_summary repaired

# Only new cells move in legalization, and only their nets are routed again.
legalize_changed $before
set nets [unroute_changed $before]
puts "olearia_hbe eco_shift: $nets nets to route again"
if {!$nets} {
  global_route -end_incremental
  save_stage $output
  exit
}

global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
check_antennas
save_stage $output

# Top-level placement: port buffers, global placement, repair, scan stitching, legalisation

source $::env(HBE_ROOT)/flow/common/setup.tcl

if {$::env(HBE_STEP) eq "global"} {

  load_stage pdn
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_constraints func
  set_dont_use $::env(TOP_DONT_USE)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Port buffers
  # buffer_ports leaves out the inputs under case analysis, so test_mode, scan_en and the scan_in
  # ports that reach the partitions get theirs by hand. They switch in shift mode.
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
  set held_inputs {test_mode scan_en}
  for {set bit 0} {$bit < 24} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {[$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} { lappend held_inputs "scan_in\[$bit\]" }
  }
  foreach name $held_inputs {
    set port [$block findBTerm $name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    set base [string map {[ _ ] {}} $name]
    set load [get_pins [[lindex [[$port getNet] getITerms] 0] getName /]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $load] -location $location \
      -buffer_name ${base}_port_buffer -net_name ${base}_buffered
  }

  # Global placement
  global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
  save_stage global_place

  # Tie cells, one beside each constant input, once the loads have their places
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$tie] 0]
  }

  # Channel buffers on the nets into the SRAM channels, then electrical repair
  # repair_design leaves nets under case analysis alone, so test_mode and scan_en are released
  # while it runs. Otherwise the scan enable reaches every SE pin on one unbuffered net. The
  # maximum wire length is derived in the plan (Map read path).
  source $::env(HBE_ROOT)/flow/olearia_hbe/map_channels.tcl
  map_channel_buffers $::env(TOP_CHANNEL_BUFFER)
  estimate_parasitics -placement
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  save_stage repair_design

  # Scan chains
  source $::env(HBE_ROOT)/flow/olearia_hbe/scan_stitch.tcl
  save_stage stitched

} elseif {$::env(HBE_STEP) eq "detail"} {

  # The constraints are read afresh, because each scan_out budget follows the clock of the
  # chain that ends on it, and the stitch has only now connected the top's own chains.
  load_stage stitched
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_constraints func
  set_dont_use $::env(TOP_DONT_USE)

  # The new SI nets and scan port buffers carry their first loads here.
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)

  # Timing repair
  # Before the tree the worst core_clk paths are the map's read mux select, which reaches the
  # data bits of all eight SRAMs, and the configuration into the far partitions.
  repair_timing -setup -repair_tns 100

  # Detailed placement
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_constraints
  save_stage placed
  write_verilog $build_dir/placed.v

  # Timing at SS with derates and uncertainty, before the clock tree
  estimate_parasitics -placement
  set reports $build_dir/reports
  file mkdir $reports
  report_checks -scenes SS -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/place_paths.txt
  report_checks -scenes SS -path_delay max -format end -group_path_count 20 > $reports/place_ends.txt
  set summary [open $reports/place_summary.txt w]
  foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    set path [lindex [find_timing_paths -scenes SS -path_delay max -path_group $clock -group_path_count 1] 0]
    set line [format "%-9s setup WNS at SS %8.1f ps to %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_tns -digits 1 >> $reports/place_summary.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
  report_design_area >> $reports/place_summary.txt

  # Worst core_clk paths with their logic depth
  set worst [open $reports/place_worst_paths.txt w]
  puts $worst [format "%8s  %6s  %-60s  %s" slack levels startpoint endpoint]
  foreach path [find_timing_paths -scenes SS -path_delay max -path_group core_clk -group_path_count 20 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} { dict set cells [get_full_name [$pin instance]] 1 }
    }
    set levels [expr {[dict size $cells] - ([[get_property $path startpoint] is_top_level_port] ? 1 : 2)}]
    puts $worst [format "%8.1f  %6d  %-60s  %s" [get_property $path slack] $levels \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $worst
}

# hbe_chan routing, global (HBE_STEP=global) or detailed (HBE_STEP=detail)

source $::env(HBE_ROOT)/flow/common/setup.tcl
source $::env(HBE_ROOT)/flow/hbe_chan/summary.tcl
set_thread_count $::env(CHAN_THREADS)

set min_layer $::env(CHAN_MIN_LAYER)
set max_layer $::env(CHAN_MAX_LAYER)

if {$::env(HBE_STEP) eq "global"} {

  load_stage scan_hold
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $::env(CHAN_ROUTE_ADJUSTMENT)
  set ::clock_tree_built 1
  read_constraints func
  set_dont_use [get_lib_cells $::env(CHAN_DONT_USE)]

  # Edge pins
  # The floorplan draws each M4 pin as an upright 0.024 by 0.24 um sliver across the horizontal
  # tracks, and the detailed router finds no access point on the west edge (DRT-0074). Each is
  # redrawn here as a 0.24 um stub along its M4 track, which both edges then reach.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set length [expr {round(0.24 * $dbu)}]
  set half_width [expr {round(0.012 * $dbu)}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M4" || [$box getDY] <= [$box getDX]} {
          continue
        }
        set track [expr {round(0.012 * $dbu)}]
        set pitch [expr {round(0.048 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set y [expr {$track + $pitch * round(double($y - $track) / $pitch)}]
        if {[$box xMin] == [$die xMin]} {
          set x_low [$die xMin]
        } else {
          set x_low [expr {[$die xMax] - $length}]
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x_low [expr {$y - $half_width}] [expr {$x_low + $length}] [expr {$y + $half_width}]
      }
    }
  }

  # Global route
  set reports $build_dir/reports
  file mkdir $reports
  global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

  # Antennas
  # The kit's technology LEF has no antenna rules, so this is expected to find nothing.
  repair_antennas
  check_antennas

  # Lane nets
  source $::env(HBE_ROOT)/flow/hbe_chan/lane_nets.tcl
  hold_lane_nets grt

  # Repair on routed parasitics
  estimate_parasitics -global_routing
  stage_summary grt_before_repair
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(CHAN_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(CHAN_HOLD_MARGIN) -max_buffer_percent 20

  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  global_connect
  check_placement -verbose

  save_stage grt

  estimate_parasitics -global_routing
  stage_summary grt

} elseif {$::env(HBE_STEP) eq "shift"} {

  # Shift-mode hold
  # In shift both lane clocks are test_clk, so the FIFO's synchronizers, whose flops are kept out
  # of the chains, see the rx side launch about 120 ps ahead of their core-side capture. The
  # constraints of one mode can't be replaced by another's in a session, so this is a stage of
  # its own, on a fresh global route of the repaired database.
  load_stage grt
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $::env(CHAN_ROUTE_ADJUSTMENT)
  set ::clock_tree_built 1
  read_constraints shift
  set_dont_use [get_lib_cells $::env(CHAN_DONT_USE)]
  source $::env(HBE_ROOT)/flow/hbe_chan/lane_nets.tcl
  hold_lane_nets grt_shift

  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
  # The SI paths take about 1,350 buffers at this margin, 5% of the partition's cells, so the cap
  # is that of the other hold passes.
  repair_timing -hold -hold_margin $::env(CHAN_SHIFT_HOLD_MARGIN) -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental
  global_connect
  check_placement -verbose
  save_stage grt_shift
  estimate_parasitics -global_routing
  stage_summary grt_shift

} elseif {$::env(HBE_STEP) eq "detail"} {

  load_stage grt_shift
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_propagated_clock [all_clocks]

  # Detailed route
  set reports $build_dir/reports
  file mkdir $reports
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(CHAN_ROUTE_ITERATIONS) \
    -drc_report_iter_step 5 -verbose 1
  check_antennas

  save_stage route
}

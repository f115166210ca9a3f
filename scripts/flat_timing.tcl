# Flat timing, clock report and per-lane capture report of olearia_hbe with its four hbe_chan copies, in OpenSTA

set root [file normalize [file join [file dirname [info script]] ..]]

# FLAT_REPORT=capture writes the per-lane capture tables of func mode instead of the whole-block
# report, and FLAT_OUTPUT names another folder for either.
set report [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "flat"}]
if {$report ni {flat capture}} {
  puts "flat timing: FLAT_REPORT must be flat or capture, not $report"
  exit 2
}
if {[info exists ::env(FLAT_OUTPUT)]} {
  set output_dir [file normalize $::env(FLAT_OUTPUT)]
} else {
  set output_dir [file join $root build [expr {$report eq "flat" ? "flat" : "checks"}]]
}
set title [expr {$report eq "flat" ? "flat timing" : "capture report"}]

# Limits in ps
# FLAT_LIMITS ("name value ...") can tighten a limit for a trial, never loosen one.
set limits {
  core_insertion_max 600.0
  core_skew_max 100.0
  rx_insertion_min 120.0
  rx_insertion_max 220.0
  capture_spread_max 50.0
  setup_slack_min 0.0
  hold_slack_min 0.0
}
if {[info exists ::env(FLAT_LIMITS)]} {
  foreach {name value} $::env(FLAT_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      puts "flat timing: FLAT_LIMITS has no limit $name, or $value is not a number"
      exit 2
    }
    set limit [dict get $limits $name]
    if {[string match *_max $name] ? $value > $limit : $value < $limit} {
      puts "flat timing: FLAT_LIMITS would loosen $name from $limit to $value"
      exit 2
    }
    dict set limits $name $value
  }
}

# Session folder and the tag of its lines
proc session_dir {mode corner} {
  if {$::report eq "flat"} {
    return [file join $::output_dir $mode $corner]
  }
  return [file join $::output_dir capture $corner]
}

proc session_tag {mode corner} {
  return [expr {$::report eq "flat" ? "$mode $corner" : "capture $corner"}]
}

# Receive window in ps
# Data is valid at the block pins from 720 ps before to 560 ps after the rising rx_clk edge at the
# same pins. The top SDC gives that as input delays of 880 and 560 ps, and every lane path is held
# to them.
set window_before 720.0
set window_after 560.0

# One session for each mode and corner
# Without FLAT_MODE and FLAT_CORNER the script runs itself once for each pair, so that each
# corner is timed alone, and fails if any session fails or prints no verdict.
if {![info exists ::env(FLAT_MODE)] && ![info exists ::env(FLAT_CORNER)]} {
  file mkdir $output_dir
  set summary [open [file join $output_dir [expr {$report eq "flat" ? "report.txt" : "capture_report.txt"}]] w]
  set failed 0
  set sessions [expr {$report eq "flat" ? {func SS func FF shift SS shift FF} : {func SS func FF}}]
  foreach {mode corner} $sessions {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set tag [session_tag $mode $corner]
    set started [clock seconds]
    set status [catch {exec timeout 7200 sta -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
    set session_dir [session_dir $mode $corner]
    file mkdir $session_dir
    set log [open [file join $session_dir sta.log] w]
    puts $log $output
    close $log
    set lines [lsearch -all -inline -regexp [split $output \n] "^$tag: "]
    if {![regexp -line "^$tag: (PASS|FAIL)$" $output]} {
      lappend lines {*}[lrange [split [string trim $output] \n] end-9 end]
      lappend lines "$tag: no verdict, see [file join $session_dir sta.log]"
      set failed 1
    } elseif {$status || ![regexp -line "^$tag: PASS$" $output]} {
      set failed 1
    }
    lappend lines "$tag: [expr {[clock seconds] - $started}] s"
    puts [join $lines \n]
    puts $summary [join $lines \n]
    flush stdout
  }
  set verdict [expr {$failed ? "$title: FAIL" : "$title: PASS"}]
  puts $verdict
  puts $summary $verdict
  close $summary
  exit $failed
}

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
set tag [session_tag $mode $corner]
if {$mode ni {func shift} || $corner ni {SS FF} || ($report eq "capture" && $mode ne "func")} {
  puts "$tag: FLAT_MODE must be func or shift (func for the capture report) and FLAT_CORNER SS or FF"
  puts "$tag: FAIL"
  exit 1
}
set failures {}
set rows {}
if {$report eq "capture"} {
  file delete [file join $output_dir capture_report_$corner.txt]
}

proc check {name value op limit {unit ps}} {
  if {!([expr [list $value $op $limit]])} {
    set shown [expr {$unit eq "" ? $value : [format "%.1f %s" $value $unit]}]
    lappend ::failures "$name $shown, limit $op $limit"
  }
}

# Runs a script with its report output caught, and returns that output. An error carries the
# output along, because OpenSTA reports most of its reasons there.
proc caught {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  if {$status} {
    error "$result [string trim $output]"
  }
  return $output
}

proc warnings {output} {
  return [lsearch -all -inline -regexp [split $output \n] {^(Warning|Error)}]
}

proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

proc clock_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin $pins {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $cell]"
}

proc digest {path} {
  if {$path eq "" || [catch {exec sha256sum $path} sum]} {
    return "-"
  }
  return [string range $sum 0 11]
}

# Arrival at the lane port and at D, and the slack, of the worst path from the port to D. The
# points are read at once, because the next search frees them.
proc lane_path {port pin side} {
  set path [lindex [find_timing_paths -from $port -to $pin -path_delay $side] 0]
  if {$path eq ""} {
    error "no lane path to [get_full_name $pin]"
  }
  set points [get_property $path points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [get_property $path slack]]
}

if {[catch {

  # Inputs
  # The kit has one set of extraction rules, so one SPEF of each level serves both corners. A path
  # may hold CORNER for per-corner parasitics (signoff's, for example), and an empty FLAT_TOP_SPEF
  # means that the top has no parasitics yet.
  set inputs {
    FLAT_TOP_NETLIST build/olearia_hbe/final.v
    FLAT_TOP_SPEF build/olearia_hbe/final.spef
    FLAT_CHAN_NETLIST build/hbe_chan/final.v
    FLAT_CHAN_SPEF build/hbe_chan/final.spef
  }
  dict for {name default} $inputs {
    set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {$path ne ""} {
      set path [file join $root [string map [list CORNER $corner] $path]]
      if {![file isfile $path]} {
        error "$name: missing $path"
      }
    } elseif {$name ne "FLAT_TOP_SPEF"} {
      error "$name is empty"
    }
    set $name $path
  }
  puts "$tag: top $FLAT_TOP_NETLIST"
  puts "$tag: partition $FLAT_CHAN_NETLIST with $FLAT_CHAN_SPEF"
  set session_dir [session_dir $mode $corner]
  file mkdir $session_dir

  # Liberty
  # The cell libraries go in first, because the first one read sets the units to ps and fF and
  # the SRAM views are in ns and pF.
  sta::set_thread_count 4
  suppress_msg 1010 1111 1140 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
    }
  }
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib

  # Netlists
  # Fill and tap cells have no timing view and stay black boxes. Any other missing cell fails.
  read_verilog $FLAT_TOP_NETLIST
  read_verilog $FLAT_CHAN_NETLIST
  set output [caught {link_design olearia_hbe}]
  set black_boxes {}
  foreach line [warnings $output] {
    if {![regexp {module (\S+) not found} $line -> cell]} {
      error "link: $line"
    } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      error "link: no timing view of $cell"
    }
    lappend black_boxes $cell
  }
  if {[llength $black_boxes]} {
    puts "$tag: physical cells left as black boxes: [lsort -unique $black_boxes]"
  }

  # Parasitics
  # The top's SPEF goes first. A partition SPEF adds its part of each net that crosses the
  # partition pins to the top net's network, which a later top SPEF would replace.
  if {$FLAT_TOP_SPEF ne ""} {
    set output [caught {read_spef $FLAT_TOP_SPEF}]
    if {[llength [warnings $output]]} {
      error "top SPEF: [lindex [warnings $output] 0]"
    }
    puts "$tag: top wires from $FLAT_TOP_SPEF"
  } else {
    puts "$tag: top wires not annotated, no top SPEF"
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set output [caught {read_spef -path u_chan$lane $FLAT_CHAN_SPEF}]
    if {[llength [warnings $output]]} {
      error "partition SPEF on u_chan$lane: [lindex [warnings $output] 0]"
    }
  }

  # Annotation
  # Tie cells and drivers without loads (the clock trees' dummy loads) need no parasitics. A
  # partially annotated driver means that the two levels' parts of a net did not join.
  set output [caught {report_parasitic_annotation -report_unannotated}]
  set annotation_file [file join $session_dir unannotated.rpt]
  set file [open $annotation_file w]
  puts $file $output
  close $file
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $output \
          -> unannotated drivers partial]} {
    error "parasitic annotation report not understood, see $annotation_file"
  }
  if {$FLAT_TOP_SPEF eq ""} {
    puts "$tag: $unannotated drivers unannotated, $partial partially annotated"
  } else {
    set loaded 0
    foreach name [split [string trim $drivers] "\n"] {
      set pin [sta::find_pin [string trim $name]]
      if {$pin eq "NULL"} {
        error "unannotated driver [string trim $name] not found"
      }
      if {[llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] < 2
          || (![get_property $pin is_port]
              && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]])} {
        continue
      }
      incr loaded
    }
    puts "$tag: $loaded loaded drivers unannotated (of $unannotated), $partial partially annotated"
    check unannotated_loaded_drivers $loaded <= 0 ""
    check partially_annotated_drivers $partial <= 0 ""
  }

  # Constraints
  # Each copy gets the exceptions of the partition's own constraints, which the top's leave out.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set output [caught {read_sdc $root/constraints/olearia_hbe.sdc}]
  if {[llength [warnings $output]]} {
    error "constraints: [lindex [warnings $output] 0]"
  }

  # Partition pin clocks
  # The top SDC creates the other mode's clocks on the partitions' own pins for their timing
  # views. In the flat netlist they run on through the partition's test clock mux, because
  # OpenSTA builds its clock network without regard to case analysis, and every partition
  # register would sit on two clocks. They are removed before set_propagated_clock, because that
  # command rebuilds the clock network and delete_clock alone does not.
  set partition_pins {}
  foreach pin [get_pins -of_objects [get_cells {u_chan0 u_chan1 u_chan2 u_chan3}]] {
    dict set partition_pins [get_full_name $pin] 1
  }
  set removed {}
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    set on_partitions [lmap name $sources { dict exists $partition_pins $name }]
    if {[llength $sources] && 0 ni $on_partitions} {
      lappend removed [get_name $clock]
      delete_clock $clock
    }
  }
  puts "$tag: clocks on the partitions' pins removed: [expr {[llength $removed] ? $removed : "none"}]"
  set_propagated_clock [all_clocks]

  # Test clock muxes
  # With test_mode under case analysis each mux passes one clock, core_clk and rx_clk in func and
  # test_clk in shift.
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach {mux func_clock} [list u_core_clock_mux core_clk u_rx_clock_mux rx_clk$lane] {
      set expected [expr {$mode eq "func" ? $func_clock : "test_clk"}]
      set pin [get_pins u_chan$lane/$mux/u_mux/Y]
      set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
      if {$clocks ne [list $expected]} {
        lappend failures "u_chan$lane/$mux passes [expr {[llength $clocks] ? $clocks : "no clock"}], not $expected"
      }
    }
  }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  if {$mode eq "func"} {
    set reset_bound [get_property [get_clocks core_clk] period]
  } else {
    set reset_bound [get_property [get_clocks test_clk] period]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set chan u_chan$lane
    set rx_port [get_fanin -to [get_pins $chan/rx_clk] -flat -startpoints_only]
    if {[get_full_name $rx_port] ne "rx_clk\[$lane\]"} {
      error "$chan/rx_clk is not driven from rx_clk\[$lane\]"
    }

    # Pointer and drop-count synchronizers, bound by the core_clk period
    if {$mode eq "func"} {
      set crossing_bound [get_property [get_clocks core_clk] period]
      foreach {sync from} [list u_fifo/u_write_pointer_sync rx_clk$lane u_fifo/u_drop_sync rx_clk$lane \
                             u_fifo/u_read_pointer_sync core_clk] {
        set first_stage [get_cells $chan/$sync/meta*]
        set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to $first_stage
        set_false_path -hold -from [get_clocks $from] -to $first_stage
      }
    }

    # Reset synchronizers
    # The bound starts at the top port, so that it outranks the top's own bound on that port.
    foreach {reset port stages} [list rx_rst_n "rx_rst_n\[$lane\]" {u_rx_reset_sync/u_stage* u_read_flush_sync/u_stage*} \
                                   core_rst_n core_rst_n {u_core_reset_sync/u_stage* u_write_flush_sync/u_stage*}] {
      set reset_port [get_fanin -to [get_pins $chan/$reset] -flat -startpoints_only]
      if {[get_full_name $reset_port] ne $port} {
        error "$chan/$reset is not driven from $port alone"
      }
      set first_stages [get_cells [lmap stage $stages { string cat $chan/ $stage }]]
      set_max_delay $reset_bound -ignore_clock_latency -from $reset_port -to $first_stages
      set_false_path -hold -from $reset_port -to $first_stages
    }
  }

  # Clock gates in shift
  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave
  # every gated register unclocked. scan_en is left free instead, so the gates pass test_clk and
  # the D paths are timed on test_clk as well as the SI paths.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "$tag: scan_en left free, so the clock gates pass test_clk and both D and SI paths are timed"
  }

  # Register clock pins without a clock edge
  set register_clocks [all_registers -clock_pins]
  set unclocked 0
  foreach pin $register_clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
    }
  }
  puts "$tag: $unclocked of [llength $register_clocks] register clock pins see no clock edge"
  check unclocked_registers $unclocked <= 0 ""

  # Constraint checks
  set output [caught {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
                        -generated_clocks}]
  set check_file [file join $session_dir check_setup.rpt]
  set file [open $check_file w]
  puts $file $output
  close $file
  foreach line [warnings $output] {
    puts "$tag: check_setup: $line"
  }
  if {[llength [warnings $output]]} {
    lappend failures "check_setup has [llength [warnings $output]] findings, see $check_file"
  }

  # Paths
  if {$report eq "flat"} {
    foreach {check side} {setup max hold min} {
      report_checks -path_delay $side -group_path_count 50 -fields {slew cap input_pins fanout} \
        -digits 1 > [file join $session_dir $check.rpt]
      set worst [worst_slack -$side]
      set total [total_negative_slack -$side]
      set count [sta::endpoint_violation_count $side]
      dict set summary $check [format "%s WNS %.1f ps TNS %.1f ps over %d endpoints" $check $worst $total $count]
      check ${check}_wns $worst >= [dict get $limits ${check}_slack_min]
    }
    puts "$tag: [dict get $summary setup], [dict get $summary hold]"
  }

  set macros {fakeram7_256x256 fakeregfile_64x64}
  if {$mode eq "func" && $report eq "flat"} {

    # core_clk insertion and skew
    # Arrivals are rising edges at the register clock pins, from the core_clk port and with its
    # driving cell. The SRAM and register file clock pins run ahead of the registers on purpose,
    # so they are left out.
    set core_late {}
    set core_early {}
    set macro_late {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        lappend macro_late [figure $pin arrival_max_rise]
        continue
      }
      lappend core_late [figure $pin arrival_max_rise]
      lappend core_early [figure $pin arrival_min_rise]
    }
    if {[llength $core_late] < 1000} {
      error "only [llength $core_late] core_clk registers found"
    }
    set core_max [tcl::mathfunc::max {*}$core_late]
    set core_min [tcl::mathfunc::min {*}$core_late]
    set core_skew [expr {$core_max - $core_min}]
    set core_mean [expr {[tcl::mathop::+ {*}$core_late] / [llength $core_late]}]
    puts [format "%s: core_clk insertion over %d registers min %.1f max %.1f mean %.1f skew %.1f ps (early min %.1f)" \
      $tag [llength $core_late] $core_min $core_max $core_mean $core_skew [tcl::mathfunc::min {*}$core_early]]
    puts [format "%s: core_clk at %d SRAM and register file clock pins %.1f to %.1f ps, not counted" \
      $tag [llength $macro_late] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
    check core_clk_insertion $core_max <= [dict get $limits core_insertion_max]
    check core_clk_skew $core_skew <= [dict get $limits core_skew_max]
  }

  if {$mode eq "func"} {
    set rx_period [get_property [get_clocks rx_clk0] period]

    for {set lane 0} {$lane < 4} {incr lane} {
      set chan u_chan$lane
      set lane_failures [llength $failures]

      # rx_clk insertion over the lane's registers and FIFO write clock
      set rx_late {}
      set rx_early {}
      foreach pin [all_registers -clock rx_clk$lane -clock_pins] {
        if {![string match $chan/* [get_full_name $pin]]} {
          error "rx_clk$lane reaches [get_full_name $pin] outside $chan"
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
          continue
        }
        lappend rx_late [figure $pin arrival_max_rise]
        lappend rx_early [figure $pin arrival_min_rise]
      }
      if {[llength $rx_late] < 100} {
        error "only [llength $rx_late] rx_clk$lane registers found"
      }
      set fifo [get_cells -quiet $chan/* -filter "ref_name == fakeregfile_64x64"]
      if {[llength $fifo] != 1} {
        error "[llength $fifo] register files found in $chan, 1 expected"
      }
      set write_clock [get_pins -of_objects $fifo -filter "name == wclk"]
      set write_late [figure $write_clock arrival_max_rise]
      set write_early [figure $write_clock arrival_min_rise]
      set rx_min [tcl::mathfunc::min {*}$rx_early]
      set rx_max [tcl::mathfunc::max {*}$rx_late]
      puts [format "%s: rx_clk%d insertion from the pin over %d registers early min %.1f late max %.1f ps, FIFO wclk %.1f to %.1f ps" \
        $tag $lane [llength $rx_late] $rx_min $rx_max $write_early $write_late]
      check rx_clk${lane}_insertion_min $rx_min >= [dict get $limits rx_insertion_min]
      check rx_clk${lane}_insertion_max $rx_max <= [dict get $limits rx_insertion_max]
      check rx_clk${lane}_fifo_wclk_min $write_early >= [dict get $limits rx_insertion_min]
      check rx_clk${lane}_fifo_wclk_max $write_late <= [dict get $limits rx_insertion_max]

      # Capture flops
      # Each of the lane's 65 ports must reach exactly one rx_clk register, in its own partition
      # copy, and no two ports the same one.
      set data_pins {}
      foreach pin [all_registers -clock rx_clk$lane -data_pins] {
        dict set data_pins [get_full_name $pin] $pin
      }
      set lane_ports [list [get_ports "rx_valid\[$lane\]"]]
      for {set bit 0} {$bit < 64} {incr bit} {
        lappend lane_ports [get_ports "rx_data\[[expr {64 * $lane + $bit}]\]"]
      }
      set capture {}
      foreach port $lane_ports {
        set reached {}
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
          if {[dict exists $data_pins [get_full_name $pin]]} {
            lappend reached [get_full_name $pin]
          }
        }
        if {[llength $reached] != 1 || ![string match $chan/* [lindex $reached 0]]} {
          error "[get_full_name $port] reaches [llength $reached] rx_clk$lane registers ($reached), one in $chan expected"
        }
        dict set capture [lindex $reached 0] $port
      }
      if {[dict size $capture] != 65} {
        error "[dict size $capture] capture flops found on lane $lane, 65 expected"
      }

      # Data-to-clock arrival and slack of each capture flop
      set spread_late {}
      set spread_early {}
      set setup_slack {}
      set hold_slack {}
      dict for {name port} $capture {
        set data [dict get $data_pins $name]
        set clock [clock_pin [get_cells -of_objects $data]]
        lassign [lane_path $port $data max] start arrival slack
        if {abs($start - ($rx_period - $window_before)) > 0.05} {
          error "[get_full_name $port] is timed from $start ps, not from the window's [expr {$rx_period - $window_before}] ps"
        }
        lappend spread_late [expr {$arrival - $start - [figure $clock arrival_max_rise]}]
        lappend setup_slack $slack
        lassign [lane_path $port $data min] start arrival slack
        if {abs($start - $window_after) > 0.05} {
          error "[get_full_name $port] is held from $start ps, not from the window's $window_after ps"
        }
        lappend spread_early [expr {$arrival - $start - [figure $clock arrival_min_rise]}]
        lappend hold_slack $slack
      }
      set late_min [tcl::mathfunc::min {*}$spread_late]
      set late_max [tcl::mathfunc::max {*}$spread_late]
      set early_min [tcl::mathfunc::min {*}$spread_early]
      set early_max [tcl::mathfunc::max {*}$spread_early]
      set spread [expr {max($late_max - $late_min, $early_max - $early_min)}]
      set setup [tcl::mathfunc::min {*}$setup_slack]
      set hold [tcl::mathfunc::min {*}$hold_slack]
      puts [format "%s: lane %d data-to-clock spread over 65 capture flops %.1f ps (late %.1f to %.1f, early %.1f to %.1f)" \
        $tag $lane $spread $late_min $late_max $early_min $early_max]
      puts [format "%s: lane %d capture slack against the window setup %.1f hold %.1f ps" $tag $lane $setup $hold]
      check lane${lane}_capture_spread $spread <= [dict get $limits capture_spread_max]
      check lane${lane}_capture_setup_slack $setup >= [dict get $limits setup_slack_min]
      check lane${lane}_capture_hold_slack $hold >= [dict get $limits hold_slack_min]

      lappend rows [list $lane [dict size $capture] $spread $late_min $late_max $early_min $early_max $setup $hold \
        $rx_min $rx_max [llength $rx_late] $write_early $write_late \
        [expr {[llength $failures] > $lane_failures ? "FAIL" : "pass"}]]
    }
  }

} message]} {
  set error $message
}

foreach failure $failures {
  puts "$tag: missed $failure"
}
if {[info exists error]} {
  puts "$tag: error $error"
}
set failed [expr {[llength $failures] || [info exists error]}]

# Capture table
# The table is written whatever happened, with the rows measured so far and the reasons of a
# failure, so that an old table never stands in for a failed session.
if {$report eq "capture"} {
  set lines [list "Flat per-lane capture report of olearia_hbe, func mode, $corner corner" ""]
  foreach {label netlist spef} [list top FLAT_TOP_NETLIST FLAT_TOP_SPEF partition FLAT_CHAN_NETLIST FLAT_CHAN_SPEF] {
    if {[info exists $netlist] && [info exists $spef]} {
      lappend lines [format "%-10s %s (sha256 %s), parasitics %s (sha256 %s)" $label \
        [set $netlist] [digest [set $netlist]] [expr {[set $spef] eq "" ? "none" : [set $spef]}] [digest [set $spef]]]
    }
  }
  lappend lines [format "%-10s %s (sha256 %s)" constraints $root/constraints/olearia_hbe.sdc \
    [digest $root/constraints/olearia_hbe.sdc]] ""
  set text "Each lane's capture flops are the rx_clk registers that its rx_data and rx_valid pins reach. A\
    flop's data-to-clock arrival is its data delay from the pin to D less its rx_clk delay from the lane's clock\
    pin, late and early, and the spread is the larger of the two ranges over the lane. Slack is timed against\
    the window at the block pins (data valid from [format %g $window_before] ps before to\
    [format %g $window_after] ps after the rising rx_clk edge) with the block's clock uncertainty and derates.\
    Insertion runs from the block pin to every rx_clk register of the lane. Limits: spread at most\
    [format %g [dict get $limits capture_spread_max]] ps, setup slack at least\
    [format %g [dict get $limits setup_slack_min]] ps, hold slack at least [format %g [dict get $limits hold_slack_min]] ps,\
    insertion [format %g [dict get $limits rx_insertion_min]] to [format %g [dict get $limits rx_insertion_max]] ps."
  set line ""
  foreach word $text {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line ""
  set format "%-4s  %-7s  %-6s  %-17s  %-17s  %-10s  %-10s  %-15s  %-9s  %-15s  %s"
  lappend lines [format $format lane capture spread "data-to-clock" "data-to-clock" setup hold "rx_clk" rx_clk \
    "FIFO wclk" result]
  lappend lines [string trimright [format $format "" flops (ps) "late (ps)" "early (ps)" "slack (ps)" "slack (ps)" \
    "insertion (ps)" registers "(ps)" ""]]
  foreach row $rows {
      lassign $row lane flops spread late_min late_max early_min early_max setup hold rx_min rx_max registers \
        write_early write_late result
      lappend lines [format $format $lane $flops [format %.1f $spread] [format "%.1f to %.1f" $late_min $late_max] \
        [format "%.1f to %.1f" $early_min $early_max] [format %.1f $setup] [format %.1f $hold] \
        [format "%.1f to %.1f" $rx_min $rx_max] $registers [format "%.1f to %.1f" $write_early $write_late] $result]
  }
  lappend lines ""
  foreach failure $failures {
    lappend lines "missed $failure"
  }
  if {[info exists error]} {
    lappend lines "error $error"
  }
  lappend lines "Result: [expr {$failed ? "FAIL" : "PASS"}]"
  file mkdir $output_dir
  set table [open [file join $output_dir capture_report_$corner.txt] w]
  puts $table [join $lines \n]
  close $table
}

puts [expr {$failed ? "$tag: FAIL" : "$tag: PASS"}]
exit $failed

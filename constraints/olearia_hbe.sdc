# Olearia-HBE top-level constraints in ps and fF, for the mode in SIGNOFF_MODE (func or shift)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "olearia_hbe.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

set core_period 943.4
set rx_period 1600.0
set hclk_period 4000.0
set test_period 10000.0

# Clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]

  for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_clk$lane -period $rx_period [get_ports "rx_clk\[$lane\]"]
    set_clock_uncertainty -setup 50 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
  }

  create_clock -name hclk -period $hclk_period [get_ports hclk]
  set_clock_uncertainty -setup 120 [get_clocks hclk]
  set_clock_uncertainty -hold 10 [get_clocks hclk]
} else {
  create_clock -name test_clk -period $test_period [get_ports test_clk]
  set_clock_uncertainty -setup 30 [get_clocks test_clk]
  set_clock_uncertainty -hold 10 [get_clocks test_clk]
}

# Partition clock pins in the other mode
# One timing view of the partition serves both modes, so it has arcs on test_clk beside those on
# core_clk and rx_clk, and every one of its clock pins needs a clock in each mode. The clocks of
# the other mode are created on the partitions' own pins, where they reach nothing of the top.
# Inside the partition the test clock mux passes only one kind, so no path runs between the two;
# each pair keeps the bound of the test period, and no hold check.
set partitions [get_cells {u_chan0 u_chan1 u_chan2 u_chan3}]
if {$mode eq "func"} {
  # test_clk is held low in func.
  set_case_analysis 0 [get_ports test_clk]
  create_clock -name test_clk_idle -period $test_period [get_pins -of_objects $partitions -filter "name == test_clk"]
  set_clock_uncertainty -setup 30 [get_clocks test_clk_idle]
  set_clock_uncertainty -hold 10 [get_clocks test_clk_idle]
  set idle_clocks [get_clocks test_clk_idle]
  set live_clocks [get_clocks {core_clk rx_clk* hclk}]
} else {
  create_clock -name core_clk_idle -period $core_period [get_pins -of_objects $partitions -filter "name == core_clk"]
  create_clock -name rx_clk_idle -period $rx_period [get_pins -of_objects $partitions -filter "name == rx_clk"]
  set_clock_uncertainty -setup 30 [get_clocks core_clk_idle]
  set_clock_uncertainty -setup 50 [get_clocks rx_clk_idle]
  set_clock_uncertainty -hold 10 [get_clocks {core_clk_idle rx_clk_idle}]
  set idle_clocks [get_clocks {core_clk_idle rx_clk_idle}]
  set live_clocks [get_clocks test_clk]
}
# Idle partition clock into the live clocks, bounded by the test period
set_max_delay -ignore_clock_latency $test_period -from $idle_clocks -to $live_clocks
# No hold between clocks that the partition's mux never passes together
set_false_path -hold -from $idle_clocks -to $live_clocks
# Live clocks into the idle partition clock, bounded by the test period
set_max_delay -ignore_clock_latency $test_period -from $live_clocks -to $idle_clocks
# No hold between clocks that the partition's mux never passes together
set_false_path -hold -from $live_clocks -to $idle_clocks

# Mode selection
# In func both test clock muxes pass core_clk and hclk and every scan flop takes D. In shift
# both muxes pass test_clk and every scan flop takes SI.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The hand-off timing views are written without a driving cell, because write_timing_model would
# add its delay to every arc.
if {![info exists ::hbe_timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The map SRAMs have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

if {$mode eq "func"} {

  # Receive lanes
  # Lane data is budgeted against its own rx_clk at the block pin, not against the tree.
  for {set lane 0} {$lane < 4} {incr lane} {
    set lane_inputs [get_ports "rx_valid\[$lane\]"]
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend lane_inputs [get_ports "rx_data\[[expr {64 * $lane + $bit}]\]"]
    }
    set_input_delay -clock rx_clk$lane -max 880 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 560 $lane_inputs
  }

  # AHB-Lite slave
  set hclk_outside [at_mean_arrival hclk]
  set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
  set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
  set_input_delay {*}$hclk_outside -max 1600 $ahb_inputs
  set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
  set_output_delay {*}$hclk_outside -max 1800 $ahb_outputs
  set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

  # Encoder position and baseline stream
  set core_outside [at_mean_arrival core_clk]
  set_input_delay {*}$core_outside -max 425 [get_ports {enc_angle[*] enc_radius[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {enc_angle[*] enc_radius[*]}]
  set_output_delay {*}$core_outside -max 330 [get_ports {bl_valid bl_tag[*] bl_data[*]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {bl_valid bl_tag[*] bl_data[*]}]

  # Reset inputs
  # Each reset is asserted asynchronously and released through the synchronizer of the domain it
  # clears, here or inside the partitions. The bound of one period of that clock keeps the release
  # inside one cycle. Hold has no meaning for an asynchronous input, so it is not checked.
  set resets [list core_rst_n core_clk $core_period hresetn hclk $hclk_period]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend resets "rx_rst_n\[$lane\]" rx_clk$lane $rx_period
  }
  foreach {reset clock period} $resets {
    set_input_delay -clock $clock 0 [get_ports $reset]
    set_max_delay -ignore_clock_latency $period -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
  }

  # Register pins and launch clocks
  proc register_pins {clock kind} {
    set pins {}
    foreach pin [all_registers -clock $clock $kind] { dict set pins $pin 1 }
    return $pins
  }

  proc launch_clock {port} {
    foreach pin [get_fanin -flat -startpoints_only -to $port] {
      foreach clock [get_property $pin clocks] { return [get_name $clock] }
    }
    return ""
  }

  # Scan ports
  # scan_in reaches only SI pins, here and in the partitions, and scan_en = 0 deselects every
  # one of them, so it is held at 0 like scan_en.
  set_case_analysis 0 [get_ports {scan_in[*]}]

  # Each chain ends on a flop of one functional clock, found from the netlist. Each scan_out gets
  # 40% of that clock's period outside, as the partition's scan outputs do.
  foreach port [get_ports {scan_out[*]}] {
    set clock [launch_clock $port]
    if {$clock eq ""} continue
    set outside [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_output_delay {*}[at_mean_arrival $clock] -max $outside $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
  }

  # Clock domain crossings
  # The crossing endpoints are found from the netlist: every register data pin that a register of
  # the other clock reaches. At the top these are the synchronizer first stages of the hclk and
  # core_clk handshakes and the registers that sample the data those handshakes hold stable.
  proc crossing_endpoints {from_clock to_clock} {
    set captured [register_pins $to_clock -data_pins]
    set endpoints {}
    foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $from_clock -output_pins]] {
      if {[dict exists $captured $pin]} { lappend endpoints $pin }
    }
    return $endpoints
  }

  set domains [list core_clk $core_period hclk $hclk_period]
  foreach {from_clock from_period} $domains {
    foreach {to_clock to_period} $domains {
      if {$from_clock eq $to_clock} continue
      set endpoints [crossing_endpoints $from_clock $to_clock]
      if {![llength $endpoints]} continue
      # One period of the faster clock lets a handshake word settle within one capture edge.
      # Hold is not checked, because the handshake and not the clock orders the data.
      set_max_delay -ignore_clock_latency [expr {min($from_period, $to_period)}] \
        -from [get_clocks $from_clock] -to $endpoints
      set_false_path -hold -from [get_clocks $from_clock] -to $endpoints
    }
  }

} else {

  # Every port on test_clk, with 40% of the period outside the block
  set test_side [at_mean_arrival test_clk]
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports test_clk]]
  set_input_delay {*}$test_side -max 4000 $inputs
  set_input_delay {*}$test_side -min 0 $inputs
  set_output_delay {*}$test_side -max 4000 [all_outputs]
  set_output_delay {*}$test_side -min 0 [all_outputs]
}

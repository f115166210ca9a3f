# hbe_chan floorplan

source $::env(HBE_ROOT)/flow/common/setup.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design hbe_chan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is fixed in rows, so that a later synthesis cannot move it: 290 rows of 0.27 um give
# a core of 78.30 um and a die of 80.46 um square (54% starting utilization at the RTL freeze).
set row_height 0.27
set side [expr {$::env(CHAN_CORE_ROWS) * $row_height}]
set margin $::env(CHAN_CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
puts [format "hbe_chan: cells %.1f um2, macro %.1f um2, core %.2f um square, die %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $side $die [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins
# The receive lane takes the west edge in bit order with its clock in the middle, so that the
# capture column and the rx_clk spine sit beside their pins. Every core-side pin is on the east edge,
# core_clk in the middle, configuration and status below it and the stream above it.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

suppress_message PPL 70

proc spread_pins {names x low high} {
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  set y [expr {$low + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(CHAN_PIN_LAYER) -location [list $x $y] \
      -pin_size {0.024 0.24} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set edge_margin 2.0
set middle [expr {$die / 2}]
set rx_bits [port_names {rx_data[*]}]
set rx_south [lrange $rx_bits 0 31]
set rx_north [lrange $rx_bits 32 63]
spread_pins [concat $rx_south rx_valid rx_clk rx_rst_n $rx_north] 0 $edge_margin [expr {$die - $edge_margin}]

set east_south [concat test_clk test_mode scan_en [port_names {scan_in[*]}] [port_names {scan_out[*]}] \
  [port_names cfg_*] [port_names st_*] core_rst_n]
set east_north [concat ch_valid ch_settled [port_names {ch_tag[*]}] [port_names {ch_baseline[*]}]]
spread_pins $east_south $die $edge_margin [expr {$middle - 0.5}]
spread_pins core_clk $die [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins $east_north $die [expr {$middle + 0.5}] [expr {$die - $edge_margin}]

# FIFO register file
# Its pins are all on one M4 edge, which MY turns to the east so that they face the core logic. It
# stands just east of the capture column, centred on the lane. The origin is held to 2.16 um in y,
# which keeps it on the rows and puts every pin on an M4 track.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1} {
  error "hbe_chan: expected one macro, found [llength $macros]"
}
set fifo [lindex $macros 0]
set fifo_height [expr {[[$fifo getMaster] getHeight] / double($dbu)}]
set halo $::env(CHAN_FIFO_HALO)
set fifo_x [expr {$margin + $::env(CHAN_CAPTURE_WIDTH) + $halo}]
set fifo_x [expr {round($fifo_x / 0.054) * 0.054}]
set fifo_y [expr {round(($middle - $fifo_height / 2) / 2.16) * 2.16}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] \
  -orientation $::env(CHAN_FIFO_ORIENT) -exact
$fifo setPlacementStatus FIRM

# Taps and keep-out
# Cutting the rows by the halo keeps taps, fillers and legal cells out of it, and a placement
# blockage over it keeps global placement out too.
set fifo_box [$fifo getBBox]
set halo_dbu [expr {round($halo * $dbu)}]
odb::dbBlockage_create $block \
  [expr {[$fifo_box xMin] - $halo_dbu}] [expr {[$fifo_box yMin] - $halo_dbu}] \
  [expr {[$fifo_box xMax] + $halo_dbu}] [expr {[$fifo_box yMax] + $halo_dbu}]
tapcell -distance $::env(CHAN_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Capture column
# Each of the 65 capture flops is found from its port and fixed in the row level with its pin, on
# the first free site from the west. Placing them by script keeps the data-to-clock spread across
# the lane small.
proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc free_x {block row width} {
  set box [$row getBBox]
  set x [$box xMin]
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set ibox [$inst getBBox]
      if {[$inst isPlaced] && [$ibox yMin] == [$box yMin] && [$ibox xMin] < [$box xMin] + 10 * $width} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$x + $width <= $low} {
      break
    }
    set x [expr {max($x, $high)}]
  }
  return $x
}

# A capture flop is the register whose D is the port, or the output of the one gate on it.
proc capture_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            return [$load getInst]
          }
        }
      }
    }
  }
  error "hbe_chan: no capture flop on [$net getName]"
}

set scan_width [expr {round(1.674 * $dbu)}]
set captured 0
foreach name [concat [port_names {rx_data[*]}] rx_valid] {
  set bterm [$block findBTerm $name]
  set flop [capture_flop [$bterm getNet]]
  set pin_y [lindex [$bterm getFirstPinLocation] 2]
  set row [row_at $block $pin_y]
  set x [free_x $block $row $scan_width]
  $flop setOrient [$row getOrient]
  $flop setLocation $x [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
  incr captured
}
puts "hbe_chan: $captured capture flops placed"

save_stage floorplan

# hbe_chan clock trees: rx_clk built by script, core_clk by the tree builder

source $::env(HBE_ROOT)/flow/common/setup.tcl
set_thread_count $::env(CHAN_THREADS)
load_stage placed
set_routing_layers -signal $::env(CHAN_MIN_LAYER)-$::env(CHAN_MAX_LAYER) -clock M4-$::env(CHAN_MAX_LAYER)
read_constraints func
set_dont_use [get_lib_cells $::env(CHAN_DONT_USE)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Clock wire estimate
# The platform's clock estimate is 51 ohm/um; routed clock wires here are on M4 and M5.
set_wire_rc -clock {*}[clock_wire_rc]

proc place_at {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_pins {insts net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $insts && [$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# rx_clk sinks
# The capture flops are the registers whose D comes from a lane port. Every other register on the
# mux output, and the FIFO write clock, goes on the branch driver.
set rx_mux [$block findInst u_rx_clock_mux/u_mux]
set rx_clock_net [[$rx_mux findITerm Y] getNet]
proc capture_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capture_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set capture {}
foreach port [get_ports {rx_data[*] rx_valid}] {
  lappend capture {*}[capture_flops [[$block findBTerm [get_full_name $port]] getNet] 3]
}
set capture [lsort -unique $capture]
if {[llength $capture] != 65} {
  error "hbe_chan cts: [llength $capture] capture flops found, 65 expected"
}
set branch {}
foreach iterm [$rx_clock_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "wclk"} {
    set inst [$iterm getInst]
    if {$inst ni $capture} {
      lappend branch $inst
    }
  }
}
puts "hbe_chan cts: rx_clk has [llength $capture] capture flops and [llength $branch] other sinks"

# rx_clk path
# The port buffer stands beside the pin, the test clock mux in one corner of the partition and a
# return driver in the next (CHAN_RX_TURN). The run out through both corners and back is the
# shared wire delay, which does not scale with the corner. The return driver feeds one level of
# leaf drivers: CHAN_RX_SPINE_SEGMENTS drivers along the capture column, each at the middle of
# its stretch, CHAN_RX_BRANCH_GROUPS drivers for the other rx_clk registers, and one beside the
# FIFO write clock pin, whose 25 fF would otherwise weigh on one group. All rx_clk sinks then sit
# one short net behind a leaf driver, and the leaves are sized below to one arrival.
set pin_y [expr {[lindex [[$block findBTerm rx_clk] getFirstPinLocation] 2] / double($dbu)}]
set column_x 0.0
foreach inst $capture {
  set column_x [expr {max($column_x, [[$inst getBBox] xMax] / double($dbu))}]
}
set rx_vt $::env(CHAN_RX_VT)
$rx_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_$rx_vt]

# Each driver takes over the given loads of a net, on a net of its own.
proc buffer_loads {net iterms master name location} {
  set driver [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block [string map {u_ {}} $name]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $output
  lassign $location x y
  $driver setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $driver setPlacementStatus PLACED
  return $driver
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Instances sorted by height, in count runs of near-equal size
proc runs_by_height {insts count} {
  set sorted [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [center $inst] 1]}]]
  set groups {}
  set size [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($k * $size) / $count}]
    set last [expr {(($k + 1) * $size) / $count - 1}]
    lappend groups [lmap item [lrange $sorted $first $last] {lindex $item 0}]
  }
  return $groups
}

# Instances in count groups by position: split at the widest gap in x where it is wider than
# CHAN_RX_SIDE_GAP um, and each side in runs by height, with groups in proportion to its size
proc groups_by_position {insts count} {
  set sorted [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [center $inst] 0]}]]
  set gap 0.0
  set cut 0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set width [expr {[lindex $sorted $k 1] - [lindex $sorted [expr {$k - 1}] 1]}]
    if {$width > $gap} {
      set gap $width
      set cut $k
    }
  }
  if {$gap <= $::env(CHAN_RX_SIDE_GAP)} {
    return [runs_by_height $insts $count]
  }
  set sides [list [lmap item [lrange $sorted 0 [expr {$cut - 1}]] {lindex $item 0}] \
                  [lmap item [lrange $sorted $cut end] {lindex $item 0}]]
  set first [expr {max(1, min($count - 1, round($count * double($cut) / [llength $sorted])))}]
  puts [format "hbe_chan cts: rx_clk branch registers split at a %.1f um gap in x, %d and %d registers in %d and %d groups" \
    $gap $cut [expr {[llength $sorted] - $cut}] $first [expr {$count - $first}]]
  return [concat [runs_by_height [lindex $sides 0] $first] [runs_by_height [lindex $sides 1] [expr {$count - $first}]]]
}

proc mean_center {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

lassign $::env(CHAN_RX_TURN) mux_x mux_y return_x return_y
buffer_loads [[$block findBTerm rx_clk] getNet] [list [$rx_mux findITerm A1]] \
  $::env(CHAN_RX_PORT_BUFFER)_$rx_vt u_rx_clock_port [list [expr {$column_x + 1.0}] $pin_y]
place_at u_rx_clock_mux/u_mux $mux_x $mux_y

set leaf_master $::env(CHAN_RX_LEAF_BUFFER)_$rx_vt
set leaves {}
set leaf_sinks {}
set k 0
foreach group [runs_by_height $capture $::env(CHAN_RX_SPINE_SEGMENTS)] {
  set y [lindex [mean_center $group] 1]
  lappend leaves [buffer_loads $rx_clock_net [clock_pins $group $rx_clock_net] $leaf_master u_rx_spine_$k \
    [list [expr {$column_x + 0.5}] $y]]
  lappend leaf_sinks $group
  incr k
}

set fifo_write_clock {}
set branch_registers {}
foreach inst $branch {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "wclk"} {
        set fifo_write_clock $iterm
      }
    }
  } else {
    lappend branch_registers $inst
  }
}
if {$fifo_write_clock eq ""} {
  error "hbe_chan cts: the FIFO write clock is not on rx_clk"
}
set k 0
foreach group [groups_by_position $branch_registers $::env(CHAN_RX_BRANCH_GROUPS)] {
  lassign [mean_center $group] x y
  lappend leaves [buffer_loads $rx_clock_net [clock_pins $group $rx_clock_net] $leaf_master u_rx_branch_$k \
    [list [expr {min($x, $::env(CHAN_RX_LEAF_X_MAX))}] $y]]
  lappend leaf_sinks $group
  incr k
}
lassign [$fifo_write_clock getAvgXY] - write_x write_y
lappend leaves [buffer_loads $rx_clock_net [list $fifo_write_clock] $leaf_master u_rx_write_clock \
  [list [expr {$write_x / $dbu + 1.0}] [expr {$write_y / $dbu}]]]
lappend leaf_sinks [list [$fifo_write_clock getInst]]

buffer_loads $rx_clock_net [lmap leaf $leaves {$leaf findITerm A}] \
  $::env(CHAN_RX_RETURN_BUFFER)_$rx_vt u_rx_return [list $return_x $return_y]

detailed_placement
set rx_path [concat u_rx_clock_port u_rx_clock_mux/u_mux u_rx_return [lmap leaf $leaves {$leaf getName}]]
foreach name $rx_path {
  [$block findInst $name] setPlacementStatus FIRM
}

# Leaf sizes
# Each leaf takes the size that brings the mean SS arrival at its sinks' clock pins closest to a
# common target. The target is the latest of the leaves' earliest arrivals, the
# lowest that every leaf can reach. The sinks' own clock pins are the rx_clk pins of the group
# (wclk for the FIFO), on placement parasitics with the clock wire RC of CHAN_CLOCK_WIRE_RC.
set_propagated_clock [get_clocks rx_clk]
estimate_parasitics -placement
proc leaf_arrival {sinks net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $sinks} {
      set total [expr {$total + [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
proc leaf_arrivals {} {
  set arrivals {}
  foreach leaf $::leaves sinks $::leaf_sinks {
    lappend arrivals [leaf_arrival $sinks [[$leaf findITerm Y] getNet]]
  }
  return $arrivals
}
# Arrival of a leaf's sinks at each size, the leaf left at its best size for target
proc leaf_sweep {leaf sinks target} {
  set net [[$leaf findITerm Y] getNet]
  set sweep {}
  foreach size $::env(CHAN_RX_LEAF_SIZES) {
    # A swapped master leaves its nets without parasitics until they are estimated again.
    $leaf swapMaster [$::db findMaster ${size}_$::rx_vt]
    estimate_parasitics -placement
    lappend sweep $size [leaf_arrival $sinks $net]
  }
  set best {}
  foreach {size arrival} $sweep {
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $leaf swapMaster [$::db findMaster [lindex $best 1]_$::rx_vt]
  estimate_parasitics -placement
  return [lmap {size arrival} $sweep {set arrival}]
}
for {set round 0} {$round < 1} {incr round} {
  set target 0.0
  foreach leaf $leaves sinks $leaf_sinks {
    set fastest [tcl::mathfunc::min {*}[leaf_sweep $leaf $sinks 0.0]]
    set target [expr {max($target, $fastest)}]
  }
  foreach leaf $leaves sinks $leaf_sinks {
    leaf_sweep $leaf $sinks $target
  }
  puts [format "hbe_chan cts: leaf target round %d %.1f ps at SS" $round $target]
}
# The new sizes are legalized with the rest of the path held.
foreach leaf $leaves {
  $leaf setPlacementStatus PLACED
}
detailed_placement
foreach leaf $leaves {
  $leaf setPlacementStatus FIRM
}
estimate_parasitics -placement

foreach name {u_rx_clock_port u_rx_clock_mux/u_mux u_rx_return} {
  puts [format "hbe_chan cts: %s output at %.1f ps at SS" $name [get_property [get_pins $name/Y] arrival_max_rise]]
}
foreach leaf $leaves arrival [leaf_arrivals] {
  puts [format "hbe_chan cts: leaf %s %s mean SS arrival %.1f ps" [$leaf getName] [[$leaf getMaster] getName] $arrival]
}

# FIFO read clock off the tree
# The tree builder would put the register file on a macro tree of its own. Its rclk is taken off
# here and hung on the register tree below, ahead of the registers that drive it.
set fifo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set fifo $inst
  }
}
set read_clock [$fifo findITerm rclk]
$read_clock disconnect

# core_clk tree
# rx_clk is taken out of this session so that the tree builder leaves its nets alone.
delete_clock [get_clocks rx_clk]
clock_tree_synthesis -root_buf $::env(CHAN_CTS_ROOT_BUFFER) -buf_list $::env(CHAN_CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FIFO read clock on the register tree
# It gets a driver of its own, on the ungated tree net whose SS arrival is closest to the register
# mean less CHAN_SRAM_CLOCK_LEAD and the driver's own delay, and near the macro.
set ::clock_tree_built 1
set mean [mean_clock_arrival core_clk SS]
set target [expr {$mean - $::env(CHAN_SRAM_CLOCK_LEAD) - $::env(CHAN_SRAM_DRIVER_DELAY)}]
lassign [$read_clock getAvgXY] - fifo_x fifo_y
proc ungated {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver [lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [$it getInst] : [continue]}}] 0]
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq "u_core_clock_mux/u_mux"} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set best {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  set arrival [get_property $output arrival_max_rise]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $fifo_x) + abs($y - $fifo_y)) / double($dbu)}]
  set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $inst $arrival]
  }
}
lassign $best cost source arrival
set source_net [[$source findITerm Y] getNet]
set read_clock_net [odb::dbNet_create $block fifo_read_clock]
$read_clock connect $read_clock_net
set driver [odb::dbInst_create $block [$db findMaster $::env(CHAN_SRAM_CLOCK_BUFFER)] u_fifo_read_clock]
[$driver findITerm A] connect $source_net
[$driver findITerm Y] connect $read_clock_net
lassign [$read_clock getAvgXY] - pin_x pin_y
$driver setLocation [expr {round($pin_x + 0.5 * $dbu)}] [expr {round($pin_y)}]
$driver setPlacementStatus PLACED
global_connect
puts [format "hbe_chan cts: register mean %.1f ps at SS, FIFO read clock from %s at %.1f ps" \
  $mean [$source getName] $arrival]

# Legalize
detailed_placement
check_placement -verbose
foreach name $rx_path {
  [$block findInst $name] setPlacementStatus PLACED
}

save_stage cts

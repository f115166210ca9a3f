# Top-level clock trees
# core_clk: the top's register tree from the test clock mux by the tree builder, the map SRAMs
# hung on it ahead of their registers, and a trunk by script from the core_clk pin to the four
# partitions' core_clk pins, balanced against the partitions' own insertion. hclk by the tree
# builder. Each rx_clk pin drives its partition's pin and port buffer 5.6 um away, with no buffer
# of its own, because a top buffer costs about 17 ps at SS and the lane's window has no room for it.

source $::env(HBE_ROOT)/flow/common/setup.tcl
set_thread_count $::env(TOP_THREADS)
load_stage placed
set_routing_layers -signal M2-M7 -clock M4-M7
read_constraints func
set_dont_use $::env(TOP_DONT_USE)
set_wire_rc -clock {*}[clock_wire_rc]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set partitions {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    hbe_chan { lappend partitions $inst }
    fakeram7_256x256 { lappend rams $inst }
  }
}
if {[llength $partitions] != 4 || [llength $rams] != 8} {
  error "olearia_hbe cts: [llength $partitions] partitions and [llength $rams] SRAMs found"
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $partitions]

# Clock muxes beside the clock pins
# The placer puts each test clock mux near the middle of its registers, 250 um from the pins, and
# repair buffers only the functional clock's wire to it. In shift, test_clk then reached the top's
# tree 160 ps after the test trunk's root at FF (run T5). Each mux moves between its clock pin
# and the test_clk pin, and the repair buffers ahead of it come out, so that both of its clock
# inputs see the same short wire.
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
# The clock pin net that reaches a mux input through buffers alone, or "" where none does
proc clock_port_net {iterm ports} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $ports ? $net : ""}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Buffers left with no load, back along a chain from a net
proc remove_unloaded {net} {
  while {![llength [$net getBTerms]] && ![llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach {name clock} {u_core_clock_mux.u_mux core_clk u_hclk_clock_mux.u_mux hclk} {
  set mux [$block findInst $name]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} continue
    set port_net [clock_port_net $iterm [list $clock test_clk]]
    if {$port_net eq "" || $port_net eq [$iterm getNet]} continue
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $port_net
    remove_unloaded $old_net
  }
  # The tree builder moves a movable root driver to its tree's root, so the mux is held firm, and
  # a firm cell is not legalized, so it takes its row's orientation here. In run T8 the hclk mux
  # kept R0 on a flipped row and its supply pins were cut off (sign-off's grid check).
  set mux_y [expr {round(2.16 * $dbu)}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $mux_y} { $mux setOrient [$row getOrient] }
  }
  $mux setLocation [expr {([pin_x $clock] + [pin_x test_clk]) / 2}] $mux_y
  $mux setPlacementStatus FIRM
}
detailed_placement

# Partition and SRAM clock pins off the tree
set core_port_net [[$block findBTerm core_clk] getNet]
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_net [[$core_mux findITerm Y] getNet]
set partition_pins [lmap inst $partitions {$inst findITerm core_clk}]
foreach iterm $partition_pins {
  if {[$iterm getNet] ne $core_port_net} {
    error "olearia_hbe cts: [[$iterm getInst] getName]/core_clk is not on the core_clk pin"
  }
  $iterm disconnect
}
# The tree builder repairs the test_clk net too, so the partitions' test_clk pins come off it
# here and join their trunk below.
set test_port_net [[$block findBTerm test_clk] getNet]
set test_pins [lmap inst $partitions {$inst findITerm test_clk}]
foreach iterm $test_pins {
  if {[$iterm getNet] ne $test_port_net} {
    error "olearia_hbe cts: [[$iterm getInst] getName]/test_clk is not on the test_clk pin"
  }
  $iterm disconnect
}
set ram_pins [lmap inst $rams {$inst findITerm clk}]
foreach iterm $ram_pins {
  if {[$iterm getNet] ne $core_net} {
    error "olearia_hbe cts: [[$iterm getInst] getName]/clk is not on the core_clk tree"
  }
  $iterm disconnect
}

# Register trees
# rx_clk has no registers at the top, and its clocks are taken out of the session so that the
# tree builder leaves the lane buffers alone.
foreach lane {0 1 2 3} {
  delete_clock [get_clocks rx_clk$lane]
}
clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# The tree builder leaves some of its buffers on the SRAMs, and legalization moves them into a
# channel. The channel rule below is judged on the legal places, or a driver that ends up in the
# channel gets a buffer after it all the same (run R13: 27.6 ps on the east branch at level 3).
detailed_placement
source $::env(HBE_ROOT)/flow/olearia_hbe/map_channels.tcl
map_channel_clock_buffers $::env(TOP_CTS_CHANNEL_BUFFER)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set top_mean [register_mean core_clk]
puts [format "olearia_hbe cts: top core_clk register mean %.1f ps at SS" $top_mean]

# core_clk trunk to the partitions
# A driver beside the core_clk pin feeds a middle driver level with the middle of the partition
# stack. That feeds one branch driver halfway between the pins of the lower two partitions and
# one between the upper two, so every partition pin sits at the same wire distance from the
# middle. The branch drivers are sized below so that the pins arrive at the top's register mean
# less the partition's own mean insertion at SS.
set core_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_pin_x [um [expr {([$core_pin_box xMin] + [$core_pin_box xMax]) / 2}]]
set core_pin_y [um [$core_pin_box yMax]]
set trunk_x [expr {[um [lindex [[lindex $partition_pins 0] getAvgXY] 1]] + $::env(TOP_TRUNK_OFFSET)}]

proc trunk_driver {name input x y} {
  set driver [odb::dbInst_create $::block [$::db findMaster $::env(TOP_TRUNK_BUFFER)] $name]
  [$driver findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  [$driver findITerm Y] connect $net
  $driver setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $driver setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $driver
}

# Repeaters at most TOP_TRUNK_STEP um apart along an L-shaped run, x first, from a net to a point,
# or exactly count of them where given. Returns the net that reaches the point.
proc trunk_run {name net x0 y0 x1 y1 {count ""}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count eq ""} {
    set count [expr {int(ceil($length / $::env(TOP_TRUNK_STEP))) - 1}]
  }
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / ($count + 1.0)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set net [[[trunk_driver ${name}_repeater$k $net $x $y] findITerm Y] getNet]
  }
  return $net
}

# One trunk from a pin's net to the four partition pins. The root run takes root_count repeaters
# where given. Returns the branch drivers.
proc build_trunk {prefix port_net pin_x pin_y x pins {root_count ""}} {
  set ys [lmap iterm $pins {um [lindex [$iterm getAvgXY] 2]}]
  set root_y [expr {$pin_y + 2.0}]
  set root [trunk_driver ${prefix}_root $port_net $pin_x $root_y]
  set middle_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2.0}]
  set middle_input [trunk_run ${prefix}_root [[$root findITerm Y] getNet] $pin_x $root_y $x $middle_y $root_count]
  set middle [trunk_driver ${prefix}_middle $middle_input $x $middle_y]
  set branches {}
  foreach {low high} {0 1 2 3} {
    set branch_y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2.0}]
    set branch_input [trunk_run ${prefix}_middle$low [[$middle findITerm Y] getNet] $x $middle_y $x $branch_y]
    set branch [trunk_driver ${prefix}_branch$low $branch_input $x $branch_y]
    foreach k [list $low $high] {
      [lindex $pins $k] connect [[$branch findITerm Y] getNet]
    }
    lappend branches $branch
  }
  return $branches
}

set trunk_nets {}
set drivers [build_trunk u_core_trunk $core_port_net $core_pin_x $core_pin_y $trunk_x $partition_pins]
set core_root_count [llength [lmap inst [$block getInsts] {
  expr {[string match u_core_trunk_root_repeater* [$inst getName]] ? $inst : [continue]}
}]]

# test_clk trunk to the partitions
# In shift the partitions' test_clk pins must arrive as their core_clk pins do in func, or the
# partitions launch ahead of the top's tree (run T4: shift hold down to -149 ps). The test trunk
# copies the core trunk from the test_clk pin: as many repeaters on its root run, the same middle
# and branch drivers beside the core trunk's, and the branch sizes chosen below for the core.
set test_pin_box [[lindex [[$block findBTerm test_clk] getBPins] 0] getBBox]
set test_pin_x [um [expr {([$test_pin_box xMin] + [$test_pin_box xMax]) / 2}]]
set test_pin_y [um [$test_pin_box yMax]]
set test_x [expr {$trunk_x + $::env(TOP_TEST_TRUNK_SPACING)}]
set test_drivers [build_trunk u_test_trunk $test_port_net $test_pin_x $test_pin_y $test_x $test_pins $core_root_count]

# Top tree delay
# The partitions' pins sit at the end of a trunk several buffers long, so the top's registers are
# held back by a chain of delay buffers between the test clock mux and the tree's root, until the
# partitions' estimated mean leads the top's by at most TOP_TRUNK_LEAD. The lead allows for the
# estimate itself: long trunk wires extract faster than estimated, and the partition's own tree
# extracts slower (run P4: 235.5 ps estimated, 264.1 ps extracted at SS).
global_connect
detailed_placement
estimate_parasitics -placement
proc partition_mean {} {
  set total 0.0
  foreach iterm $::partition_pins {
    set total [expr {$total + [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $::partition_pins] + $::env(TOP_CHAN_CORE_INSERTION)}]
}
lassign [$core_mux getLocation] mux_x mux_y
set tree_loads [lmap iterm [$core_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set delay_stages 0
while {[partition_mean] - [register_mean core_clk] > $::env(TOP_TRUNK_LEAD) && $delay_stages < 12} {
  incr delay_stages
  set stage [buffer_loads $core_net $tree_loads [$db findMaster $::env(TOP_TREE_DELAY_BUFFER)] \
    u_core_tree_delay$delay_stages [expr {$mux_x + round(1.0 * $delay_stages * $dbu)}] [expr {$mux_y + round(2.16 * $dbu)}]]
  set core_net [[$stage findITerm Y] getNet]
  detailed_placement
  estimate_parasitics -placement
}
puts [format "olearia_hbe cts: %d delay stages, top mean %.1f ps, partition mean %.1f ps at SS (estimated)" \
  $delay_stages [register_mean core_clk] [partition_mean]]

# hclk tree delay
# In shift both trees hang on test_clk, and hclk registers drive core_clk ones (the configuration
# handshake), so the hclk tree is held back by the same delay buffers until its mean arrival is
# within half a buffer of the core registers' (run T6 before this: 102 ps against 272 ps at FF,
# shift hold -143 ps). In func the two clocks are asynchronous.
set ahb_mux [$block findInst u_hclk_clock_mux.u_mux]
set ahb_net [[$ahb_mux findITerm Y] getNet]
lassign [$ahb_mux getLocation] ahb_x ahb_y
set ahb_loads [lmap iterm [$ahb_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set ahb_stages 0
while {[register_mean core_clk] - [register_mean hclk] > $::env(TOP_HCLK_LAG) && $ahb_stages < 16} {
  incr ahb_stages
  set stage [buffer_loads $ahb_net $ahb_loads [$db findMaster $::env(TOP_TREE_DELAY_BUFFER)] \
    u_hclk_tree_delay$ahb_stages [expr {$ahb_x + round(1.0 * $ahb_stages * $dbu)}] [expr {$ahb_y + round(2.16 * $dbu)}]]
  set ahb_net [[$stage findITerm Y] getNet]
  set ahb_loads [lmap iterm [$ahb_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  detailed_placement
  estimate_parasitics -placement
}
puts [format "olearia_hbe cts: %d hclk delay stages, hclk mean %.1f ps, core mean %.1f ps at SS (estimated)" \
  $ahb_stages [register_mean hclk] [register_mean core_clk]]

# Map SRAM clocks on the register tree
# Each SRAM gets a driver of its own, on the ungated tree net whose SS arrival is closest to the
# mean arrival of the registers that drive its inputs less TOP_SRAM_CLOCK_LEAD and the driver's
# own delay, and near the macro.
proc tree_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name]} {
      lappend found $inst
    }
  }
  return $found
}
set candidates {}
foreach inst [tree_buffers] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  # Only buffers on core_clk, and none behind a clock gate
  set pin [get_pins [$output getName /]]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  lappend candidates $inst [get_property $pin arrival_max_rise]
}
foreach iterm $ram_pins k {0 1 2 3 4 5 6 7} {
  set ram [$iterm getInst]
  set ram_name [$ram getName]
  # The SRAM's clock is off the tree here, so its inputs have no checks to trace from, and the
  # registers are found from the fan-in of its address, data and control pins.
  set inputs {}
  foreach input [$ram getITerms] {
    if {[$input isInputSignal] && [regexp {^(addr_in|wd_in|we_in|ce_in|w_mask_in)} [[$input getMTerm] getName]]} {
      lappend inputs [get_pins [$input getName /]]
    }
  }
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] eq "CLK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "olearia_hbe cts: no registers found ahead of $ram_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $::env(TOP_SRAM_CLOCK_LEAD) - $::env(TOP_SRAM_DRIVER_DELAY)}]
  lassign [$iterm getAvgXY] - ram_x ram_y
  set best {}
  foreach {inst arrival} $candidates {
    lassign [$inst getLocation] x y
    set distance [um [expr {abs($x - $ram_x) + abs($y - $ram_y)}]]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $arrival]
    }
  }
  lassign $best cost source arrival
  set ram_net [odb::dbNet_create $block u_map_ram_clock${k}_net]
  $iterm connect $ram_net
  set driver [odb::dbInst_create $block [$db findMaster $::env(TOP_SRAM_CLOCK_BUFFER)] u_map_ram_clock$k]
  [$driver findITerm A] connect [[$source findITerm Y] getNet]
  [$driver findITerm Y] connect $ram_net
  $driver setLocation [expr {round($ram_x + ($k % 2 ? 1.0 : -2.0) * $dbu)}] [expr {round($ram_y)}]
  $driver setPlacementStatus PLACED
  puts [format "olearia_hbe cts: %s registers mean %.1f ps, clock from %s at %.1f ps" \
    $ram_name $mean [$source getName] $arrival]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Early clock for the write select
# The SRAM enables and addresses wait on M1's in-flight compare (until run T10 the write data as
# well), and its registers sat on late leaves (run T9 after the tree: m1_word at 460 ps against a
# 390 ps SRAM clock, write data -19 ps at SS). Those registers get drivers of their own, at most TOP_SELECT_CLOCK_LOADS each, on the
# tree net whose arrival is closest to the register mean less TOP_SELECT_CLOCK_LEAD, as for the
# SRAMs. Their inputs come from the queue head, from each other and from the clear and reset
# controls, so the earlier capture costs setup on few paths, and repair pays the earlier launch
# with hold buffers on the short paths out of them.
set select_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set selected 0
  foreach pattern $::env(TOP_SELECT_REGISTERS) {
    if {[string match $pattern $name]} { set selected 1 }
  }
  if {!$selected} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set source [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match clkbuf* [$source getName]]} {
    error "olearia_hbe cts: $name is clocked from [$source getName], not from the tree"
  }
  lappend select_pins $clock_pin
}
if {[llength $select_pins] < 70} {
  error "olearia_hbe cts: [llength $select_pins] write select registers found, expected at least 70"
}
set select_target [expr {[register_mean core_clk] - $::env(TOP_SELECT_CLOCK_LEAD) - $::env(TOP_SRAM_DRIVER_DELAY)}]
set select_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $select_pins]
set group 0
set select_drivers {}
for {set first 0} {$first < [llength $select_pins]} {incr first $::env(TOP_SELECT_CLOCK_LOADS)} {
  set members [lrange $select_pins $first [expr {$first + $::env(TOP_SELECT_CLOCK_LOADS) - 1}]]
  lassign [pins_centre $members] center_x center_y
  set best {}
  foreach {inst arrival} $candidates {
    lassign [$inst getLocation] x y
    set cost [expr {abs($arrival - $select_target) + 0.2 * [um [expr {abs($x - $center_x) + abs($y - $center_y)}]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $arrival]
    }
  }
  lassign $best cost source arrival
  incr group
  set select_net [odb::dbNet_create $block u_map_select_clock${group}_net]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $select_net
  }
  set driver [odb::dbInst_create $block [$db findMaster $::env(TOP_SRAM_CLOCK_BUFFER)] u_map_select_clock$group]
  [$driver findITerm A] connect [[$source findITerm Y] getNet]
  [$driver findITerm Y] connect $select_net
  $driver setLocation $center_x $center_y
  $driver setPlacementStatus PLACED
  lappend select_drivers [list $driver $source]
  puts [format "olearia_hbe cts: %d write select registers on u_map_select_clock%d, from %s at %.1f ps (target %.1f)" \
    [llength $members] $group [$source getName] $arrival $select_target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The drivers' own delay differs from the allowance, so each group's source moves once by the
# error of its mean arrival, to a net no later than that. The tree's levels stand about 28 ps
# apart here, and the nearest level either side would leave some groups late.
set select_desired [expr {[register_mean core_clk] - $::env(TOP_SELECT_CLOCK_LEAD)}]
foreach group_driver $select_drivers {
  lassign $group_driver driver source
  set arrivals [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_property [get_pins [$iterm getName /]] arrival_max_rise] : [continue]}
  }]
  set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $select_desired}]
  set target [expr {[get_property [get_pins [[$source findITerm Y] getName /]] arrival_max_rise] - $error}]
  lassign [$driver getLocation] center_x center_y
  set best {}
  foreach {inst arrival} $candidates {
    if {$arrival > $target + 3.0} continue
    lassign [$inst getLocation] x y
    set cost [expr {abs($arrival - $target) + 0.2 * [um [expr {abs($x - $center_x) + abs($y - $center_y)}]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $arrival]
    }
  }
  lassign $best cost new_source arrival
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [[$new_source findITerm Y] getNet]
  puts [format "olearia_hbe cts: %s %.1f ps off, moved to %s at %.1f ps" \
    [$driver getName] $error [$new_source getName] $arrival]
}
estimate_parasitics -placement
puts [format "olearia_hbe cts: write select registers at %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[lmap iterm $select_pins {get_property [get_pins [$iterm getName /]] arrival_max_rise}]] \
  [tcl::mathfunc::max {*}[lmap iterm $select_pins {get_property [get_pins [$iterm getName /]] arrival_max_rise}]]]

# Trunk sizes
# Each branch driver takes the size that brings the mean arrival at its two partition pins closest
# to the top's register mean less the partition's mean insertion.
set chan_insertion_ss $::env(TOP_CHAN_CORE_INSERTION)
set pin_target [expr {[register_mean core_clk] - $chan_insertion_ss}]
proc pin_mean {driver} {
  set total 0.0
  set count 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set total [expr {$total + [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
foreach driver $drivers {
  set best {}
  foreach size $::env(TOP_TRUNK_SIZES) {
    $driver swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([pin_mean $driver] - $pin_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $driver swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
  puts [format "olearia_hbe cts: %s pins at %.1f ps (target %.1f) by %s" \
    [$driver getName] [pin_mean $driver] $pin_target [lindex $best 1]]
}

foreach driver $drivers test_driver $test_drivers {
  $test_driver swapMaster [$driver getMaster]
}

# Trunk wiring with double spacing
# The kit's width tables allow no double width on M4 to M7, so the rule doubles the spacing only.
create_ndr -name core_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr core_trunk -net [$net getName]
}

detailed_placement
check_placement -verbose
set_dont_touch [get_cells {u_core_trunk_* u_test_trunk_* u_core_tree_delay* u_hclk_tree_delay*}]
set_propagated_clock [all_clocks]
foreach iterm [concat $ram_pins $partition_pins] {
  set pin [get_pins [$iterm getName /]]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    error "olearia_hbe cts: [get_full_name $pin] has no core_clk"
  }
}
# test_clk is held low in func, so the test trunk is checked by its drivers.
foreach iterm $test_pins {
  set source [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match u_test_trunk_branch* [$source getName]]} {
    error "olearia_hbe cts: [[$iterm getInst] getName]/test_clk is driven by [$source getName]"
  }
}
save_stage cts

# Summary at SS
set top_mean [register_mean core_clk]
set chan_means {}
foreach iterm $partition_pins {
  lappend chan_means [expr {[get_property [get_pins [$iterm getName /]] arrival_max_rise] + $chan_insertion_ss}]
}
puts [format "olearia_hbe cts: top mean %.1f ps, partition means %s ps at SS (estimated)" $top_mean \
  [join [lmap value $chan_means {format %.1f $value}] " "]]

# Map SRAM pin channels: buffers on the nets that cross between them

# Channels as {x0 y0 x1 y1 rams} in DBU, from the SRAM columns. Each pair of columns faces one
# channel with its pin edges.
proc map_channels {} {
  set block [ord::get_db_block]
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend rams $inst }
  }
  set columns [lsort -integer -unique [lmap ram $rams {[$ram getBBox] xMin}]]
  if {[llength $rams] != 8 || [llength $columns] != 4} {
    error "map channels: [llength $rams] SRAMs in [llength $columns] columns, expected 8 in 4"
  }
  set channels {}
  foreach {west east} $columns {
    set members [lmap ram $rams {expr {[[$ram getBBox] xMin] in [list $west $east] ? $ram : [continue]}}]
    set x0 [tcl::mathfunc::max {*}[lmap ram $members {expr {[[$ram getBBox] xMin] == $west ? [[$ram getBBox] xMax] : [continue]}}]]
    set y0 [tcl::mathfunc::min {*}[lmap ram $members {[$ram getBBox] yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap ram $members {[$ram getBBox] yMax}]]
    lappend channels [list $x0 $y0 $east $y1 $members]
  }
  return $channels
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Channel buffers
# Synthesis chains the SRAMs' read data through AND-OR gates, the east SRAMs' part as a partial
# sum of its own, and the placer decides where the gates go. Each SRAM output that
# reaches a gate outside its own channel therefore gets a buffer beside its pin, and every other
# net whose driver stands outside a channel and which has several loads in it gets one buffer
# there for those loads. One wire then crosses the back-to-back columns per net, driven by a cell
# rather than by the SRAM pin, instead of a tree that spans both channels. Clock nets are left to
# the tree.
proc map_channel_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set channels [map_channels]
  set outputs 0
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[string match -nocase clk [[$iterm getMTerm] getName]]} { set clocked 1; break }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$clocked || ![llength $loads]} continue
    if {$driver ne ""} {
      lassign [$driver getAvgXY] - driver_x driver_y
      set driver_inst [$driver getInst]
    } elseif {[llength [$net getBTerms]]} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [$box xMin]
      set driver_y [$box yMin]
      set driver_inst ""
    } else {
      continue
    }

    # SRAM outputs
    set own ""
    foreach channel $channels {
      if {$driver_inst ne "" && $driver_inst in [lindex $channel 4]} { set own $channel }
    }
    if {$own ne ""} {
      set away 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        if {![inside [lrange $own 0 3] $x $y]} { set away 1 }
      }
      if {$away} {
        lassign $own x0 y0 x1 y1
        buffer_loads $net $loads $master map_channel_buffer$count [expr {($x0 + $x1) / 2}] $driver_y
        incr count
        incr outputs
      }
      continue
    }

    # Nets into a channel
    if {[llength $loads] < 2} continue
    foreach channel $channels {
      set box [lrange $channel 0 3]
      set rams [lindex $channel 4]
      if {[inside $box $driver_x $driver_y]} continue
      set members {}
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        if {[$iterm getInst] in $rams || [inside $box $x $y]} {
          lappend members $iterm
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {[llength $members] >= 2} {
        lassign $box x0 y0 x1 y1
        set x [expr {min(max($sum_x / [llength $members], $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($sum_y / [llength $members], $y0), $y1 - [$master getHeight])}]
        buffer_loads $net $members $master map_channel_buffer$count $x $y
        incr count
      }
    }
  }
  puts "map channels: $count channel buffers, $outputs of them on SRAM outputs"
}

# Mean location of pins in DBU
proc pins_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A buffer at (x, y) in DBU that takes over the given loads of a net, on a net of its own
proc buffer_loads {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock tree nets into a channel
# The tree builder clusters sinks across the SRAM columns: in run T4 one buffer in the west channel
# drove seven leaf buffers in the east one over 243 um of wire and clocked 99 registers 135 ps
# late. A tree net whose driver stands outside a channel and which has two or more loads in it
# gets one buffer there for those loads. Where every load of the driver but its dummy loads stands
# in that channel, the driver itself moves there instead, because a buffer after it put the east
# channel's registers a whole stage behind the west channel's (run R13: 511.6 ps against 473.9 ps).
proc map_channel_clock_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set channels [map_channels]
  set count 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [[$inst findITerm Y] getAvgXY] - driver_x driver_y
    foreach channel $channels {
      set box [lrange $channel 0 3]
      if {[inside $box $driver_x $driver_y]} continue
      set members {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        if {[inside $box $x $y]} {
          lappend members $iterm
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {[llength $members] < 2} continue
      lassign $box x0 y0 x1 y1
      set x [expr {min(max($sum_x / [llength $members], $x0), $x1 - [$master getWidth])}]
      set y [expr {min(max($sum_y / [llength $members], $y0), $y1 - [$master getHeight])}]

      # Driver into the channel
      set dummies {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $members} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          incr others
        }
      }
      if {!$others} {
        foreach cell [concat $inst $dummies] {
          $cell setLocation $x $y
        }
        incr moved
        break
      }

      buffer_loads $net $members $master map_channel_clock_buffer$count $x $y
      incr count
    }
  }
  puts "map channels: $count clock buffers on tree nets into the channels, $moved tree drivers moved into them"
}

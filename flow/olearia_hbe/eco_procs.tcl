# Steps shared by the top's shift stage and its ECO passes

# A cell's master without its Vt
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" name
  return $name
}

# Every cell by name, with its footprint and location
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
  }
  return $record
}

# Legalization that moves only new and resized cells; returns their count
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# Removes the wires of every net on a new, resized or moved cell; returns the net count
proc unroute_changed {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [footprint $inst] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Slew repair on a routed design, with the nets that both modes hold constant (test_mode, scan_en)
# released for it and set back to the mode's value after. A new buffer's output net has no
# parasitics until it is routed, so repair sizes it for its pins alone, and the smallest buffers
# are kept out (run T10: a BUFx2 from this repair drove 75 um of wire into wire13192 with 0.432 ns
# of slew at SS).
proc repair_routed_slew {held_value} {
  set small [get_lib_cells {BUFx2_* BUFx3_* INVx1_* INVx2_*}]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_dont_use $small
  repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
  unset_dont_use $small
  set_dont_use $::env(TOP_REPAIR_DONT_USE)
  set_case_analysis $held_value [get_ports {test_mode scan_en}]
}

# Delay stages ahead of pins that repair_timing does not reach
# The pins, all on one net, get buffers of their own ahead of them, one at a time, until their
# worst hold or removal slack over the loaded corners reaches the hold margin. With estimate set,
# each stage is legalized and the placement estimate renewed; without it (on extracted
# parasitics), a new net counts without parasitics, which the margin covers, because the buffers
# stand beside their loads.
proc pin_slack_min {name} {
  set slack [get_property [get_pins $name] slack_min]
  if {![string is double -strict $slack]} {
    error "olearia_hbe: no hold slack at $name"
  }
  return $slack
}
proc delay_ahead_of {iterms tag suffix estimate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_SHIFT_DELAY_BUFFER)]
  set dbu [$block getDbUnitsPerMicron]
  set names [lmap iterm $iterms {$iterm getName /}]
  set stages 0
  while {[tcl::mathfunc::min {*}[lmap name $names {pin_slack_min $name}]] < $::env(TOP_HOLD_MARGIN)} {
    if {$stages >= 12} {
      error "olearia_hbe: $tag still short of the hold margin after $stages stages"
    }
    incr stages
    set net [[lindex $iterms 0] getNet]
    lassign [[lindex $iterms 0] getAvgXY] - x y
    buffer_loads $net $iterms $master ${tag}_${suffix}$stages [expr {$x - $stages * $dbu}] $y
    if {$estimate} {
      detailed_placement
      estimate_parasitics -placement
    }
  }
  puts [format "olearia_hbe: %s, %d delay stages, worst slack %.1f ps" $tag $stages \
    [tcl::mathfunc::min {*}[lmap name $names {pin_slack_min $name}]]]
}

# Nets over the slew limit after repair
# repair_design sizes by its own wire estimate on a routed database (EST-0027), so a net that is
# over the limit only on the extraction stays as it is (run R13: 74 enable pins of the map's
# pending data behind one BUFx24, at 0.341 ns at SS). Each such net gets a buffer, at their
# centre, for the half of its loads farther from its driver. Returns the number of nets split.
proc split_slew_nets {buffer_cell tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]

  set nets [dict create]
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line - name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set nets [$net getName] $net
    }
  }

  set count 0
  foreach net [dict values $nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] - driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    if {[llength $loads] < 2} continue
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    incr count
    buffer_loads $net [lmap load $far {lindex $load 1}] $master ${tag}_slew_split$count \
      [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  }
  puts "olearia_hbe $tag: $count nets over the slew limit split"
  return $count
}

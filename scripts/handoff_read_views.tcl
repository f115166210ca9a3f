# Read-back of one level's hand-off LEF and Liberty with its netlist, against the routed database

set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF_DIR)
set corners {SS TT FF}
set kit $::env(FLOW_HOME)/platforms/asap7
set work $::env(HANDOFF_WORK)
file mkdir $work
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "handoff views $::design: FAIL $message"
}

# Runs a script and returns the warnings and errors that the logger printed, one a line.
proc reported {script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} result]
  set lines [lsearch -all -inline -regexp [split [utl::teeStringEnd] \n] {^\[(WARNING|ERROR) }]
  if {$status} {
    error "$result [lindex $lines 0]"
  }
  return $lines
}

# Boxes as "LAYER x0 y0 x1 y1" in nm, so that two databases compare whatever their units
proc box_key {box dbu {layer ""}} {
  if {$layer eq ""} {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
  }
  return [format "%s %d %d %d %d" $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {round($value * 1000.0 / $dbu)}
  }]]
}

# A shape lies in the outline when it lies in the die and overlaps no part of the notch.
proc inside {key} {
  lassign $key layer x0 y0 x1 y1
  if {$x0 < $::die_x0 || $y0 < $::die_y0 || $x1 > $::die_x1 || $y1 > $::die_y1} {
    return 0
  }
  if {$::notch ne ""} {
    lassign $::notch notch_x notch_y
    if {$x1 > $notch_x && $y1 > $notch_y} {
      return 0
    }
  }
  return 1
}

# Routed database
# The outline is the die without the placement blockage that holds the die's northeast corner,
# which at the top is the classifier's notch. The partition has no such blockage.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(HANDOFF_ODB)
set block [[$reference getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [lrange [box_key $die $dbu -] 1 end] die_x0 die_y0 die_x1 die_y1
set outline [list [list $die_x0 $die_y0 $die_x1 $die_y1]]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lassign [lrange [box_key $box $dbu -] 1 end] notch_x notch_y
    set notch [list $notch_x $notch_y]
    set outline [list [list $die_x0 $die_y0 $die_x1 $notch_y] [list $die_x0 $notch_y $notch_x $die_y1]]
  }
}
set outline_area 0.0
foreach rect $outline {
  lassign $rect x0 y0 x1 y1
  set outline_area [expr {$outline_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set ports {}
foreach port [$block getBTerms] {
  set shapes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [box_key $box $dbu]
    }
  }
  dict set ports [$port getName] [list [$port getIoType] [$port getSigType] [lsort $shapes]]
}
puts "handoff views $design: routed database has [dict size $ports] ports, outline [join $outline {, }] nm"

# LEF with the kit's technology as shipped
# The kit's LEF has no OVERLAP layer, so the reader drops the outline shapes with one warning
# and keeps every obstruction before them.
set lef $handoff/$design.lef
set lines [reported {read_lef $kit/lef/asap7_tech_1x_201209.lef}]
foreach line [concat $lines [reported {read_lef $lef}]] {
  if {[string match "*ODB-0176*undefined layer (OVERLAP)*" $line]} {
    puts "handoff views $design: the kit's technology has no OVERLAP layer, so the reader dropped the outline shapes (ODB-0176)"
  } else {
    fail "LEF read: $line"
  }
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "LEF has no macro $design"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "LEF macro class is [$master getType], not BLOCK"
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {round([$master getWidth] * 1000.0 / $lef_dbu)}] [expr {round([$master getHeight] * 1000.0 / $lef_dbu)}]]
if {$size ne [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]} {
  fail "LEF size $size nm differs from the die"
}

# Obstructions only over the outline, and covering it on each layer
set earlier [llength $failures]
set covered {}
foreach box [$master getObstructions] {
  set key [box_key $box $lef_dbu]
  lassign $key layer x0 y0 x1 y1
  if {![inside $key]} {
    fail "obstruction $key reaches outside the outline"
  }
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0.0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + double($x1 - $x0) * ($y1 - $y0)}]
}
dict for {layer area} $covered {
  if {abs($area - $outline_area) > 1.0} {
    fail [format "obstructions on %s cover %.1f um2, the outline %.1f um2" $layer [expr {$area / 1e6}] \
      [expr {$outline_area / 1e6}]]
  }
}
if {[llength $failures] == $earlier} {
  puts "handoff views $design: obstructions on [dict size $covered] layers ([join [dict keys $covered]]), each over the outline alone"
}

# Pins against the routed database
set earlier [llength $failures]
set signal_pins {}
set supply_pins {}
set pin_count 0
foreach term [$master getMTerms] {
  set name [$term getName]
  incr pin_count
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set key [box_key $box $lef_dbu]
      lappend shapes $key
      if {![inside $key]} {
        fail "pin $name shape $key reaches outside the outline"
      }
    }
  }
  if {![dict exists $ports $name]} {
    fail "LEF pin $name is no port of the routed database"
    continue
  }
  lassign [dict get $ports $name] direction type expected
  if {[$term getIoType] ne $direction} {
    fail "pin $name is [$term getIoType] in the LEF and $direction in the routed database"
  }
  if {[lsort $shapes] ne $expected} {
    fail "pin $name shapes differ from the routed database's ([llength $shapes] and [llength $expected])"
  }
  if {$type in {POWER GROUND}} {
    lappend supply_pins $name
  } else {
    lappend signal_pins $name
  }
}
if {$pin_count != [dict size $ports]} {
  fail "LEF has $pin_count pins and the routed database [dict size $ports] ports"
}
if {[llength $failures] == $earlier} {
  puts "handoff views $design: $pin_count LEF pins match the routed database's ports in direction and shape"
}

# Outline shapes, in a technology that has an OVERLAP layer
if {[llength $outline] > 1} {
  set with_overlap [odb::dbDatabase_create]
  set lines [reported {
    odb::read_lef $with_overlap $kit/lef/asap7_tech_1x_201209.lef
    odb::dbTechLayer_create [$with_overlap getTech] OVERLAP OVERLAP
    odb::read_lef $with_overlap $lef
  }]
  if {[llength $lines]} {
    fail "LEF read with an OVERLAP layer: [lindex $lines 0]"
  }
  set overlap_master ""
  foreach library [$with_overlap getLibs] {
    if {[$library findMaster $design] ne "NULL"} {
      set overlap_master [$library findMaster $design]
    }
  }
  set shapes {}
  foreach box [$overlap_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} {
      lappend shapes [lrange [box_key $box $lef_dbu] 1 end]
    }
  }
  if {[lsort $shapes] ne [lsort $outline]} {
    fail "OVERLAP shapes {[join $shapes {, }]} are not the outline {[join $outline {, }]}"
  } else {
    puts "handoff views $design: OVERLAP states the outline as [llength $shapes] rectangles, notch from $notch nm left free"
  }
}

# Netlist ports
# The declarations come before the first instance, so the file is read only that far.
set netlist $handoff/$design.v
set file [open $netlist]
set declarations {}
set in_module 0
while {[gets $file line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    lappend declarations [list $direction $msb $lsb [string trimleft $name \\]]
  } elseif {$in_module && [regexp {^\s*(wire|assign)\M|^\s*\w+\s+\S+\s*\(} $line]} {
    break
  }
}
close $file
set netlist_pins {}
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  if {$msb eq ""} {
    dict set netlist_pins $name [string toupper $direction]
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set netlist_pins "$name\[$bit\]" [string toupper $direction]
    }
  }
}
if {[lsort [dict keys $netlist_pins]] ne [lsort $signal_pins]} {
  set missing [lmap pin $signal_pins { expr {[dict exists $netlist_pins $pin] ? [continue] : $pin} }]
  set extra [lmap pin [dict keys $netlist_pins] { expr {$pin in $signal_pins ? [continue] : $pin} }]
  fail "netlist ports and LEF signal pins differ: not in the netlist {[lrange $missing 0 9]}, not in the LEF {[lrange $extra 0 9]}"
}
dict for {name direction} $netlist_pins {
  if {[dict exists $ports $name] && [lindex [dict get $ports $name] 0] ne $direction} {
    fail "port $name is $direction in the netlist and [lindex [dict get $ports $name] 0] in the LEF"
  }
}
puts "handoff views $design: netlist declares [dict size $netlist_pins] ports"

# Liberty, one library per corner, with the block linked as a macro in an empty wrapper
set wrapper $work/${design}_wrapper.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join [lmap declaration $declarations { lindex $declaration 3 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $design u_block ([join [lmap declaration $declarations { format {.%s(%s)} [lindex $declaration 3] [lindex $declaration 3] }] {, }]);"
puts $file "endmodule"
close $file

define_corners {*}$corners
foreach corner $corners {
  foreach line [reported {read_liberty -corner $corner $handoff/${design}_$corner.lib}] {
    fail "Liberty $corner: $line"
  }
}
foreach line [reported {
  read_verilog $wrapper
  link_design ${design}_wrapper
}] {
  fail "link: $line"
}
set instance [[ord::get_db_block] findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} {
  fail "the wrapper's u_block is not linked to the LEF macro $design"
}
foreach corner $corners {
  set earlier [llength $failures]
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL"} {
    fail "no library ${design}_$corner"
    continue
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL"} {
    fail "library ${design}_$corner has no cell $design"
    continue
  }
  set arc_sets [llength [$cell timing_arc_sets]]
  # write_timing_model gives the supplies plain input pins, which the netlist does not connect.
  set lib_pins {}
  set lib_supplies {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_property $pin name]
    set direction [string toupper [get_property $pin direction]]
    if {[$pin is_bus]} continue
    if {$name in $supply_pins} {
      lappend lib_supplies $name
      continue
    }
    dict set lib_pins $name $direction
  }
  if {[lsort [dict keys $lib_pins]] ne [lsort [dict keys $netlist_pins]]} {
    fail "Liberty $corner pins differ from the netlist's ports ([dict size $lib_pins] and [dict size $netlist_pins])"
  } else {
    dict for {name direction} $netlist_pins {
      if {[dict get $lib_pins $name] ne $direction} {
        fail "Liberty $corner pin $name is [dict get $lib_pins $name], the netlist's $direction"
      }
    }
  }
  if {$arc_sets == 0} {
    fail "Liberty $corner has no timing arcs"
  }
  if {[llength $failures] == $earlier} {
    puts "handoff views $design: Liberty $corner links in the wrapper, [dict size $lib_pins] signal pins and supply pins\
      {[lsort $lib_supplies]}, $arc_sets timing arc sets"
  }
}

if {[llength $failures]} {
  puts "handoff views $design: FAIL ([llength $failures] findings)"
  exit 1
}
puts "handoff views $design: PASS"

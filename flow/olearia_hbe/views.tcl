# olearia_hbe hand-off views from the routed database: an abstract (HBE_VIEW=lef) or a timing
# model (HBE_VIEW=SS, TT or FF, with that corner alone in the session)

source $::env(HBE_ROOT)/flow/common/setup.tcl
load_stage final
set views_dir $build_dir/views
if {[info exists ::env(HBE_VIEWS)]} {
  set views_dir $::env(HBE_VIEWS)
}
file mkdir $views_dir

if {$::env(HBE_VIEW) eq "lef"} {
  set block [ord::get_db_block]
  set lef $views_dir/olearia_hbe.lef
  write_abstract_lef -bloat_occupied_layers $lef.full

  # Outline of the L
  # The notch is the placement blockage in the die's northeast corner, and the L is the foot
  # under it and the leg beside it.
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "no placement blockage in the northeast corner of the die"
  }
  proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
  set die_rect [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
  set foot [list 0 0 [microns [$die xMax]] [microns [$notch yMin]]]
  set leg [list 0 [microns [$notch yMin]] [microns [$notch xMin]] [microns [$die yMax]]]

  # Obstructions over the L alone
  # The abstract covers the whole die on every occupied layer, so each of those rectangles is
  # split into the foot and the leg, and the notch stays free for the classifier. The OVERLAP
  # shapes state the outline. They come last, because a reader whose technology has no OVERLAP
  # layer (the kit's LEF leaves it commented out) drops the rest of the OBS section after them.
  set file [open $lef.full]
  set text [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    error "abstract LEF has no OBS section"
  }
  set lines {}
  foreach line [split $obstructions \n] {
    if {[regexp {^\s*LAYER\s+\S+\s*;$} $line]} {
      lappend lines $line
    } elseif {[regexp {^(\s*)RECT\s+([-\d. ]+?)\s*;$} $line -> indent numbers]} {
      foreach value $numbers expected $die_rect {
        if {abs($value - $expected) > 1e-6} {
          error "obstruction RECT $numbers is not the die box $die_rect"
        }
      }
      lappend lines "${indent}RECT  $foot ;" "${indent}RECT  $leg ;"
    } else {
      error "unexpected line in the OBS section: $line"
    }
  }
  lappend lines "    LAYER OVERLAP ;" "     RECT  $foot ;" "     RECT  $leg ;"
  set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $lines \n]\n  END\n"] $text]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  file delete $lef.full
  puts "views: L of foot ($foot) and leg ($leg), notch from ([microns [$notch xMin]], [microns [$notch yMin]]) left free"
} else {
  # As for the partition, test_clk is a clock and the scan and test inputs are free, so that the
  # shift arcs are written beside the functional ones.
  set ::hbe_timing_views 1
  set ::clock_tree_built 1
  read_constraints func
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  create_clock -name test_clk -period 10000.0 [get_ports test_clk]
  read_spef $build_dir/final.spef
  write_timing_model -library_name olearia_hbe_$::env(HBE_VIEW) $views_dir/olearia_hbe_$::env(HBE_VIEW).lib
}

# Scan enable distribution: local buffers for clusters of SE pins

# A net of the scan_en tree that drives more than TOP_SCAN_ENABLE_LOADS SE pins has them split
# into clusters by recursive halving of their bounding box, each cluster behind a buffer of its
# own at its centre. Repair keeps the tree's upper levels. Both modes hold scan_en constant, and
# in run T10 a BUFx24 drove 71 SE pins of lane 3's aligner over a comb of M2 wire that extracted
# to 0.355 ns of slew at FF, which the estimate before routing did not show.
proc cluster_pins {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list {*}[lrange [$iterm getAvgXY] 1 2] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [cluster_pins [lrange $sorted $half end] $size]]
}

proc scan_enable_clusters {size buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set enables {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend enables $iterm
      } elseif {[regexp {^(BUF|INV)} $cell]} {
        set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
    if {[llength $enables] <= $size} continue
    foreach cluster [cluster_pins $enables $size] {
      buffer_loads $net $cluster $master scan_enable_buffer$count {*}[pins_centre $cluster]
      incr count
    }
  }
  puts "scan enable: $count cluster buffers"
}

# Stand-alone constraints of one level and mode for the hand-off, written after the clock tree

source $::env(HBE_ROOT)/flow/common/setup.tcl
load_stage final
set design $::env(HBE_DESIGN)
set mode $::env(HBE_MODE)
set sdc $::env(HBE_SDC)

# Constraints with the tree built
# The parasitics go in first, so that the port budgets are set against the same clock arrival
# that sign-off sees. The session holds every corner, so each budget refers to the register
# nearest the mean arrival at all of them, and one file serves SS, TT and FF.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $sdc.written

# Units and title
# write_sdc gives values in the session's units and does not state them, so set_units is added.
# A reader whose first library is in other units then stops at a warning instead of scaling
# every value wrongly.
set file [open $sdc.written]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "# $design constraints, mode $mode, with propagated clocks; written by scripts/handoff_sdc.tcl from the routed database"
puts -nonewline $file [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
close $file
file delete $sdc.written

set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "handoff sdc: $design $mode with clocks [lsort $clocks], written to $sdc"

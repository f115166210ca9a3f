# Read-back of one hand-off SDC with its level's netlist and SPEF, in OpenSTA at one corner

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set tag "handoff sdc $design $mode $corner"
file mkdir $work
sta::set_thread_count 4

# Runs a script and returns the warnings and errors that it reported, one a line.
proc reported {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set lines [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^(Warning|Error)}]
  if {$status} {
    error "$result [lindex $lines 0]"
  }
  return $lines
}

if {[catch {

  # Liberty
  # The cell libraries go in first, so that the units are ps and fF as the SDC states.
  # The kit's clock gates make their CLK to GCLK falling arc depend on a when condition, and
  # OpenSTA then passes no clock through a gate whose SE is held at 1, which leaves every gated
  # register unclocked in shift. The SEQ libraries are therefore read from a copy without that
  # condition, as sign-off's timing reads them.
  suppress_msg 1111 1140 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work/liberty
  set gate_arcs 0
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      set library asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
      if {[string match *SEQ* $library]} {
        set file [open $lib_dir/$library]
        set text [read $file]
        close $file
        incr gate_arcs [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                          $text {\1} text]
        set file [open $work/liberty/$library w]
        puts -nonewline $file $text
        close $file
        read_liberty $work/liberty/$library
      } else {
        read_liberty $lib_dir/$library
      }
    }
  }
  if {$gate_arcs == 0} {
    error "no clock gate arc with the when condition found in the kit's SEQ libraries"
  }
  puts "$tag: kit libraries read, $gate_arcs clock gate falling arcs made unconditional"
  foreach library $::env(HANDOFF_MACRO_LIBS) {
    set lines [reported {read_liberty $library}]
    if {[llength $lines]} {
      error "Liberty $library: [lindex $lines 0]"
    }
  }

  # Netlist
  # Fill and tap cells have no timing view and stay black boxes. Any other missing cell fails.
  read_verilog $handoff/$design.v
  set black_boxes {}
  foreach line [reported {link_design $design}] {
    if {![regexp {module (\S+) not found} $line -> cell] || ![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      error "link: $line"
    }
    lappend black_boxes $cell
  }
  puts "$tag: netlist linked, physical cells without timing views: [lsort -unique $black_boxes]"

  # Parasitics
  set lines [reported {read_spef $handoff/$design.spef}]
  if {[llength $lines]} {
    error "SPEF: [lindex $lines 0]"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set output [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $output -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $output -> partial
  if {![info exists unannotated] || ![info exists partial]} {
    error "parasitic annotation report not understood: [string trim $output]"
  }
  puts "$tag: SPEF read, $unannotated drivers unannotated, $partial partially annotated"

  # Constraints
  set lines [reported {read_sdc $handoff/${design}_$mode.sdc}]
  if {[llength $lines]} {
    error "SDC: [lindex $lines 0]"
  }
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set propagated [llength [lsearch -all -inline [lmap clock [all_clocks] { get_property $clock is_propagated }] 1]]
  puts "$tag: SDC read, clocks [lsort $clocks], $propagated of [llength $clocks] propagated"

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [sta::redirect_string_end]
  set report [open $work/check_setup_${design}_${mode}.rpt w]
  puts $report $output
  close $report
  if {[string trim $output] ne ""} {
    error "check_setup is not clean: [lindex [split [string trim $output] \n] 0] (see $work/check_setup_${design}_${mode}.rpt)"
  }
  puts "$tag: check_setup clean"

  # Slack, for the record only; sign-off judges it.
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "$tag: worst setup slack $setup ps, worst hold slack $hold ps"

} error]} {
  puts "$tag: FAIL $error"
  exit 1
}
puts "$tag: PASS"

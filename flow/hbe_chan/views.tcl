# hbe_chan views for the top from the routed database, an abstract (HBE_VIEW=lef) or a timing model
# (HBE_VIEW=SS, TT or FF, with that corner alone in the session)

source $::env(HBE_ROOT)/flow/common/setup.tcl
load_stage final
file mkdir $build_dir/views

if {$::env(HBE_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/hbe_chan.lef
} else {
  # No driving cell on the ports, because write_timing_model would add its delay to every arc.
  set ::hbe_timing_views 1
  set ::clock_tree_built 1
  read_constraints func
  # The view also carries the shift mode: test_clk is a clock, and the test and scan inputs are
  # free, so that the arcs to and from test_clk and the scan ports are written beside the
  # functional ones.
  # The SDC propagated only its own clocks, so test_clk is propagated here. As an ideal clock it
  # left the partition's tree out of every test_clk arc (77 ps against 222 ps from core_clk to
  # ch_baseline at FF), and the top saw shift hold misses of up to 150 ps that flat timing did not.
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  create_clock -name test_clk -period 10000.0 [get_ports test_clk]
  set_propagated_clock [get_clocks test_clk]
  read_spef $build_dir/final.spef
  write_timing_model -library_name hbe_chan_$::env(HBE_VIEW) $build_dir/views/hbe_chan_$::env(HBE_VIEW).lib
}

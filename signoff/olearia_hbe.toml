include = ["signoff/olearia_hbe.limits.toml", "signoff/olearia_hbe.power.toml"]
design = "design.json"
# The top holds about 50,000 cells besides its partitions and SRAMs, so every tool gets three times its usual time-out.
patience = 3

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[power]
# Bump feed points come from the power grid stage (signoff/olearia_hbe.power.toml).
macro_mw.fakeram7_256x256 = 6.0
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Implementation
[files]
synth = "build/olearia_hbe/synth.v"
odb = "build/olearia_hbe/final.odb"
gds = "build/olearia_hbe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/olearia_hbe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olearia_hbe.sdc"]

# The partition's views come from its routed database, each corner in a session of its own.
[[macro]]
name = "hbe_chan"
lef = "build/hbe_chan/views/hbe_chan.lef"
gds = "build/hbe_chan/final.gds"
lib = { slow = "build/hbe_chan/views/hbe_chan_SS.lib", typical = "build/hbe_chan/views/hbe_chan_TT.lib", fast = "build/hbe_chan/views/hbe_chan_FF.lib" }

# Clocks of the other mode on the partitions' pins, which the partition's one view per corner needs
[[timing.clock]]
name = ["test_clk_idle"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk_idle"]
modes = ["shift"]
period_ns = 0.9434
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk_idle"]
modes = ["shift"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.050]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, so the RTL has the ports alone"

# Scan outputs in func mode have 40% of their chain clock's period outside, as the SDC gives them.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["enc_angle[0]", "enc_angle[1]", "enc_angle[2]", "enc_angle[3]", "enc_angle[4]", "enc_angle[5]", "enc_angle[6]", "enc_angle[7]", "enc_angle[8]", "enc_angle[9]"]
reason = "the map's sector is enc_angle[17:10]; the lower bits carry no map position"

[[allow]]
what = "unread_input"
names = ["hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable register field is ZONEk[17:0], so bits 31:18 of a write have no register"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ both start an access and IDLE and BUSY do not, so htrans[1] alone decides"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.answer_state", "u_config_cdc.request", "u_config_cdc.status_ack", "u_config_cdc.status_toggle", "u_map.clear_busy"]
reason = "the configuration handshake's request, answer and status toggles and the map's clear-busy level each cross into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.decimate", "u_regs.guard", "u_regs.lane_enable", "u_regs.map_enable", "u_regs.max_defect", "u_regs.rank", "u_regs.threshold", "u_regs.zone", "u_regs.held_actions", "u_config_cdc.request_cell", "u_config_cdc.request_sequence", "u_config_cdc.request_snapshot"]
reason = "hclk registers held stable from the request until its answer; core_clk takes them only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.answer_data", "u_config_cdc.status_hold"]
reason = "core_clk words held stable until the hclk side has seen the synchronized answer or status toggle, which enables their capture"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_hclk_sync.u_stage1", "u_core_reset_hclk_sync.u_stage2", "u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "core_rst_n asserts at once and is released through one synchronizer on core_clk and one on hclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_reset_sync.u_stage1", "u_ahb_reset_sync.u_stage2"]
reason = "hresetn asserts at once and is released through its synchronizer on hclk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_slave.access_valid"]
reason = "the address-phase flag is cleared by the raw hresetn and set only by an access with hsel and hready on hclk, which the AHB master starts no earlier than a cycle after the release"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n"]
to = ["u_chan*.core_rst_n", "u_chan*.rx_rst_n"]
reason = "each partition synchronizes both resets on both of its clocks, which its own crossings check judges"

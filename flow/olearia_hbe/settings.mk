# Top-level back-end settings, by stage

# Floorplan
# The L's bounding box in um, fixed at the RTL freeze's outline (126,252 um2)
export TOP_DIE_WIDTH = 354.24
export TOP_DIE_HEIGHT = 356.40

# Placement and electrical repair
# TOP_MAX_WIRE_LENGTH (um) is the repeater spacing derived in the plan (Map read path).
export TOP_CHANNEL_BUFFER = BUFx4_ASAP7_75t_R
export TOP_MAX_WIRE_LENGTH = 80

# Clock trees
# Clock wire RC for the estimates before routing, in kohm/um and fF/um, as for the partition.
export TOP_CLOCK_WIRE_RC = 0.0193 0.12
export TOP_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CTS_CHANNEL_BUFFER = BUFx12f_ASAP7_75t_L
# The trunk's partition drivers stand TOP_TRUNK_OFFSET um east of the partitions' core_clk pins.
export TOP_TRUNK_OFFSET = 6.0
# The test_clk trunk runs TOP_TEST_TRUNK_SPACING um east of the core_clk trunk.
export TOP_TEST_TRUNK_SPACING = 3.0
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_STEP = 130
export TOP_TRUNK_LEAD = 40
export TOP_TREE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# The hclk tree may trail the core_clk registers' mean by at most TOP_HCLK_LAG ps (half a delay buffer).
export TOP_HCLK_LAG = 15
export TOP_TRUNK_SIZES = $(foreach x,4 6f 8 12f 16f 24,BUFx$(x)_ASAP7_75t_SL)
# Run T8's extracted SS paths: the read side from the SRAMs had +63 ps at a lead of 60 ps and the
# write data -29 ps, with 24 ps of FF hold at the write inputs, so the lead is cut to 35 ps.
export TOP_SRAM_CLOCK_LEAD = 35
export TOP_SRAM_DRIVER_DELAY = 30
# M1's compare registers and M4's one-hot macro, clocked early for the SRAM enables, addresses
# and write-data selects
export TOP_SELECT_REGISTERS = $(foreach stage,m1 m2 m3 run m4 pending,u_map/$(stage)_word* u_map/$(stage)_valid*) \
  u_map/m4_target*
export TOP_SELECT_CLOCK_LEAD = 20
export TOP_SELECT_CLOCK_LOADS = 16
export TOP_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
# Mean core_clk insertion inside the partition from its pin at SS, as the partition's tree stage
# estimates it (build/hbe_chan/logs/cts.odb.log), so that both sides of the balance come from the
# same wire estimate.
export TOP_CHAN_CORE_INSERTION = 235.5

# Timing repair after the tree and after global route
# Repair may size the scan flops (SDFHx1 to SDFHx4), which synthesis and the scan swap may not
# choose: in run T8 one-size SDFHx1 outputs drove 8 to 25 loads (155 ps and 0.52 ns of slew on
# u_map/m2_select[2][16] and m4_data), and repair could neither size nor split them.
export TOP_REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
# Slew is repaired to 80% of the limit before routing, because routed wires came out longer
# (run T8: 45 pins over 0.32 ns at SS after extraction).
export TOP_SLEW_MARGIN = 20
# A net still over the limit on the routed extraction gets this buffer for its farther loads
export TOP_SLEW_SPLIT_BUFFER = BUFx12f_ASAP7_75t_R
# SE pins a scan enable buffer drives at most, in local clusters after the tree
export TOP_SCAN_ENABLE_LOADS = 16
export TOP_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export TOP_SETUP_MARGIN = 10
export TOP_HOLD_MARGIN = 15
# Shift-mode delay stages on scan_en into each partition and on the resets, added by the hold
# stage until their hold or removal slack reaches TOP_HOLD_MARGIN
export TOP_SHIFT_DELAY_BUFFER = BUFx2_ASAP7_75t_R

# Routing
export TOP_ROUTE_ADJUSTMENT = 0.25
export TOP_ROUTE_ADJUSTMENT_UPPER = 0.10
export TOP_ROUTE_CRITICAL_NETS = 10
export TOP_ROUTE_ITERATIONS = 64

# Fill
export TOP_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

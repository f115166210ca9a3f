# Channel partition settings, by stage

# Synthesis
# RANK_DEPTH, when given, overrides the RTL's default for a trial. Yosys maps plain flops to
# DFFHQx4, which has no scan twin.
export RANK_DEPTH ?=
export CHAN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
# Core side in rows of 0.27 um (the outline of the RTL freeze, 54% starting utilization)
export CHAN_CORE_ROWS = 290
export CHAN_CORE_MARGIN = 1.08
export CHAN_PIN_LAYER = M4
export CHAN_FIFO_ORIENT = MY
export CHAN_FIFO_HALO = 2.0
export CHAN_CAPTURE_WIDTH = 6.0
export CHAN_TAP_DISTANCE = 25

# Power grid
export CHAN_STRAP_PITCH = 5.4

# Placement
# M1 holds the cell pins and rails, so signals start on M2.
export CHAN_MIN_LAYER = M2
export CHAN_MAX_LAYER = M5
export CHAN_PLACE_DENSITY = 0.80

# Scan
export CHAN_SCAN_CHAINS = 4

# Picture
export CHAN_HIGHLIGHT = u_capture/* u_fifo/* u_defect_gate/* u_out/* \
  g_pixel*0*.u_filter/* g_pixel*1*.u_filter/* g_pixel*2*.u_filter/* g_pixel*3*.u_filter/*

# Clock trees
# The rx_clk path is built from SLVT cells. CHAN_RX_TURN holds the places (x y in um) of its test
# clock mux and its return driver, which set the length of the shared wire.
# Clock wire RC for the estimates before routing, in kohm/um and fF/um: M5's resistance, and the
# capacitance that the extraction of the routed partition (run P3) gave its rx_clk wires, about
# 13.4 fF on 110 um, against M5's 0.172 fF/um in the platform's table.
export CHAN_CLOCK_WIRE_RC = 0.0193 0.12
export CHAN_RX_VT = SL
# The return driver stood at y 70 um until release 1.1. With the release 1.2 RTL the placement
# put the rx_clk leaves 7 to 9 ps later at SS (capture column 216.3 ps against 214 ps, shift hold
# -3.4 ps at FF on the capture flops, run P6), so it moved down to shorten the return net.
export CHAN_RX_TURN = 77 3 77 61
export CHAN_RX_PORT_BUFFER = BUFx6f_ASAP7_75t
export CHAN_RX_RETURN_BUFFER = BUFx16f_ASAP7_75t
export CHAN_RX_SPINE_SEGMENTS = 3
export CHAN_RX_BRANCH_GROUPS = 4
# The lane's other rx_clk registers lie in two places, the FIFO's drop counters near the core side
# and the pointer synchronizers near the pin. Grouped by height alone, one leaf drove both, 70 um
# apart, with 15 ps of spread inside its group (run P9). They are split at the widest gap in x
# when it is wider than CHAN_RX_SIDE_GAP um.
export CHAN_RX_SIDE_GAP = 20
# A group near the return driver reaches its sinks early, and a leaf's size moves its arrival by
# only about 10 ps. Its leaf stands no further east than CHAN_RX_LEAF_X_MAX um, so that its own net
# makes up the difference: in run P9 a leaf at x 32 um put the drop counters at x 68 to 72 um at
# 206 ps at SS and 129.5 ps at FF, and one at x 60 um at 192.4 ps and 114.9 ps.
export CHAN_RX_LEAF_X_MAX = 32
export CHAN_RX_LEAF_BUFFER = BUFx8_ASAP7_75t
# BUFx2 and BUFx3 leaves drive their sinks with more than the 60 ps clock slew that sign-off
# allows (run P8: 102.8 ps on twelve FIFO registers), so the smallest leaf is BUFx4f.
export CHAN_RX_LEAF_SIZES = $(foreach x,4f 6f 8 10 12f 16f 24,BUFx$(x)_ASAP7_75t)
export CHAN_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CHAN_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CHAN_SRAM_CLOCK_LEAD = 60
export CHAN_SRAM_DRIVER_DELAY = 45
export CHAN_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# Port buffers on the test and scan inputs, which buffer_ports skips
export CHAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# Timing repair after the tree and after global route
export CHAN_SETUP_MARGIN = 10
export CHAN_HOLD_MARGIN = 15
# The shift-mode pass at global route left two synchronizer inputs 6 ps short at SS once extracted
# (run P4), so it keeps a wider margin.
export CHAN_SHIFT_HOLD_MARGIN = 35

# Routing
export CHAN_ROUTE_ADJUSTMENT = 0.25
export CHAN_ROUTE_ITERATIONS = 64

# Fill
# The filler placer keeps each Vt's implant apart, so every flavour in use needs its own fillers.
export CHAN_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

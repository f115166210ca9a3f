# Olearia-HBE top level: limits from the statement of work.
# Partitions (hbe_chan) are hardened blocks at this level.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top level's own estimate of 16,000 cells

[limits]
ir_drop_pct = 2.0              # 3% per rail shared out: 2.0% top, 1.0% partition

[routing]
top_layer = "M7"               # signals M1 to M7 at the top
top_supply_layer = "M9"        # M8 and M9 carry power

# Clocks. Modes: func (functional), shift (scan shift).
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9434             # 1.06 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.6                # 625 MHz, one clock per lane
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz, scan shift only
uncertainty_ns = [0.010, 0.030]

# Ports. Receive lanes, west edge: data valid from 720 ps before to 560 ps
# after each rising rx_clk edge at the block pin.
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.560, 0.880]
against = "pin"

# AHB-Lite slave, south edge, on hclk.
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 1.8]

# Stage encoder position, south edge, on core_clk.
[[timing.port]]
name = ["enc_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# Baseline stream to the defect classifier, notch edges, on core_clk.
[[timing.port]]
name = ["bl_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# Scan shift on test_clk: 40% of the period outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: one word per lane per rx_clk cycle, sustained.
[[goal]]
figure = "bench_lane_words_per_rx_cycle"
min = 1.0

# Outline at RTL freeze: the L at 52% starting utilization, with the notch, as its bounding box
# (354.24 by 356.40 um, the outline of the first routed run).
[[goal]]
figure = "die_area_um2"
max = 126252

# hbe_chan: the channel partition, instantiated four times at the top.
# Limits from the statement of work. Ports toward the top level are the
# project's own budgets and are not listed here.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the partition estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0              # 3% per rail shared out: 2.0% top, 1.0% partition

[routing]
top_layer = "M5"               # partitions use M1 to M5
top_supply_layer = "M5"

# Clocks. Modes: func (functional), shift (scan shift).
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9434             # 1.06 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.6                # 625 MHz
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz, scan shift only
uncertainty_ns = [0.010, 0.030]

# The receive lane is the block's own west-edge lane: data valid from 720 ps
# before to 560 ps after each rising rx_clk edge at the pin.
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.560, 0.880]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rx_clk", "rx_rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# Throughput: one word per rx_clk cycle, sustained.
[[goal]]
figure = "bench_lane_words_per_rx_cycle"
min = 1.0

# Outline at RTL freeze: 54% starting utilization (80.46 by 80.46 um).
[[goal]]
figure = "die_area_um2"
max = 6474

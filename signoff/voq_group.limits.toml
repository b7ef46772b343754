kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.3558
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "test_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# PORTS

[[timing.port]]
name = "dl*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "ul*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_uplink_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_downlink_accept_pct"
min = 100.0

# OUTLINE
# 832.6 x 604.3 um from the partitions at 62% utilization, the 12 um channels and the south band; the
# bounding box as measured reads 504,214 um2 on that outline.

[[goal]]
figure = "die_area_um2"
max = 505000.0

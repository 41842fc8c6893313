# Rutland-CBT sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
# A bound on growth, twice the planned 32,000 cells, since synthesis settings alone move the count by half.
# The planned size itself is judged against the specification.
cells = 64000

[limits]
ir_drop_pct = 3                    # static drop per rail, from the TopMetal1 supply pins to every cell and SRAM pin

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip's power distribution
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sample input, north edge
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Displacement output, south edge
[[timing.port]]
name = ["disp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Register port, south edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Test ports, south edge
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Latency and throughput, from the bench's FIGURE lines (lanes, result_latency_cycles, ping_cycles).
# Search time is 512 cycles a pass over ceil(64 / (lanes / 4)) passes; the formula is exact at 4, 8 and 12 lanes.
[[goal]]
figure = "bench_lanes"
min = 4
max = 12

# End of window to last displacement: at most the search time plus 2,048 cycles
[[goal]]
figure = "result_latency_margin_cycles"
value = "512 * (256 / bench_lanes + (bench_lanes - 4) * (bench_lanes - 8) / 48) + 2048 - bench_max_result_latency_cycles"
min = 0

# Sustained throughput: a ping takes at most one 2,048-word window plus that bound
[[goal]]
figure = "ping_margin_cycles"
value = "512 * (256 / bench_lanes + (bench_lanes - 4) * (bench_lanes - 8) / 48) + 4096 - bench_ping_cycles"
min = 0

# Outline, fixed at RTL freeze: the 4:1 die that 53% utilisation gives from the synthesised netlist and the
# eight SRAMs (3,749.76 x 937.44 um = 3.515 mm2), with 0.14% left for row and site rounding.
[[goal]]
figure = "die_area_um2"
max = 3520000

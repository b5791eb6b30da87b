# Orrisroot-XDE, level xde: the specification's limits.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip grid

# Clocks. The first entry that matches a clock and mode binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.5                    # core_clk divided by two, synchronous
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.040]

# Port budgets, functional mode.
[[timing.port]]
name = ["seed_*", "res_*"]         # dispatcher adjacent
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]                         # resets and scan ports
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets, scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every port and mode.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: 28 cells per cycle at 32 PEs, in proportion to the PE count.
[[goal]]
figure = "cells_per_cycle_per_pe"
value = "bench_cells_per_cycle / bench_pe_count"
min = 0.875

# The throughput workload keeps the live band 512 bases wide (within 5%).
[[goal]]
figure = "bench_band_bases"
min = 486.4
max = 537.6

# Outline fixed at RTL freeze: 222.534 x 139.050 um, 1.6:1, from 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 30944

# Top level limits from the Clatskanie-TSB specification
kind = "block"
kit = "asap7"

# Planned size is about 28,000 cells of its own, so this is a ceiling at twice that
cells = 56000

# Static drop share of the top (3% per rail over both levels)
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Register ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Matrix unit, west edge
[[timing.port]]
name = "mx_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# LSU, south edge
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# DTLB, south edge
[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# L2 drain and snoop, east edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register ring, north edge, on the ring clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Neighbouring blocks drive and load every port alike
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained workload: one row accepted and one line drained per cycle
[[goal]]
figure = "bench_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000

# Store-to-load forwarding without contention
[[goal]]
figure = "bench_forward_cycles"
max = 6

# 2:1 outline with every partition at 62% utilization, 6.048 um channels and margins, and the 102.87 um spine
[[goal]]
figure = "die_area_um2"
max = 166000

# Bank partition limits from the Clatskanie-TSB specification
kind = "block"
kit = "asap7"

# Planned size is about 36,000 cells, so this is a ceiling at twice that
cells = 72000

# Static drop share of the partition (3% per rail over both levels)
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, at one access per cycle
[power]
macro_mw.fakeram7_64x28 = 0.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at 62% utilization: 7,183 um2 of routed cells, taps and SRAMs (run 019), with room for the row and site grid
[[goal]]
figure = "die_area_um2"
max = 11700

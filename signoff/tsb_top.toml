# Top level sign-off
include = "signoff/tsb_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/tsb_top/synth/tsb_top.v"
def = "build/tsb_top/final.def"
gds = "build/tsb_top/final.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# SRAM inside each bank, from the run-time kit
[[macro]]
name = "fakeram7_64x28"
lef = "build/kit/asap7/lef/fakeram7_64x28.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["sim/fakeram7_64x28.sv"]

# Hardened bank partition, placed eight times
[[macro]]
name = "tsb_bank"
lef = "build/tsb_bank/abstract/tsb_bank.lef"
gds = "build/tsb_bank/final.gds"
lib = { slow = "build/tsb_bank/abstract/tsb_bank_SS.lib", typical = "build/tsb_bank/abstract/tsb_bank_TT.lib", fast = "build/tsb_bank/abstract/tsb_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tsb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb_top.shift.sdc"]

# Scan ports in mission mode, a quarter of the period of their chain's clock outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Word-aligned descriptor fields
[[allow]]
what = "unread_input"
names = ["lsu_desc_base[0]", "lsu_desc_base[1]", "lsu_desc_stride[0]", "lsu_desc_stride[1]"]
reason = "the base VA and the row pitch are multiples of 4 (Clatskanie-TSB interface, descriptor port), so their two low bits carry nothing"

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Core reset in mission mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken by the core domain's two-flop reset synchronizer"

# Ring reset in mission mode
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, taken by the ring domain's two-flop reset synchronizer"

# Ring node handshake and the core reset seen by the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_registers.acknowledge", "u_core_reset_sync.u_sync.second_stage"]
reason = "the request, its acknowledge and the synchronized core reset each pass a two-flop synchronizer of the other clock"

# Words of a ring access
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data", "u_ring_registers.response_data", "u_ring_registers.response_error"]
reason = "loaded at or before the edge that raises the request or acknowledge and held until after it falls, a core reset included, and read only when the synchronized request or acknowledge is high"

# Rates after a fill that the specification promises (section Throughput)
[[goal]]
figure = "bench_refill2k_ack12_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill2k_ack12_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill2k_ack13_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill2k_ack13_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill512_ack12_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill512_ack12_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill512_ack13_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill512_ack13_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill64_ack12_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill64_ack12_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill64_ack13_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill64_ack13_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill_tiles_ack12_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill_tiles_ack12_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill_tiles_ack13_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill_tiles_ack13_lines_per_kcycle"
min = 1000

# 2-row tiles at one base after a fill, which the tags pace from a latency of 8 on
[[goal]]
figure = "bench_refill_short_ack0_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_refill_short_ack12_lines_per_kcycle"
min = 858

# A 2 KB stride after a fill under constant queries to one bank
[[goal]]
figure = "bench_refill2k_ack12_contended_lines_per_kcycle"
min = 937

[[goal]]
figure = "bench_refill2k_ack13_contended_lines_per_kcycle"
min = 937

# Sign-off of the top after the functional ECO
include = "signoff/tsb_top.limits.toml"
design = "eco/design.json"
patience = 2

[files]
synth = "build/tsb_top_eco/synth/tsb_top.v"
def = "build/tsb_top_eco/final.def"
gds = "build/tsb_top_eco/final.gds"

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
reason = "held from before the request or acknowledge rises until after it falls, and read only when the synchronized request or acknowledge is high"

# Release 1.0's routed top, which the ECO starts from
[frozen]
start = "build/tsb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Written from build/tsb_top_eco/changes.txt of the release 1.1 run. The patch sweeps the
# row input's old read gates and the rotator's old stall gates, which drive nothing once the
# patched cones take their loads. The repair of the paths that still missed after the patch
# (the stall into the rotator's full flags and clock gate enables, and the row address into
# s1_line) removes, resizes and moves cells on those paths, and legalization moves the
# resized drivers of the patched nets.
except = [
  # swept by the patch
  "_53164_", "_53213_", "_53903_", "_53904_", "_53905_", "_53906_", "_53907_", "_72097_", "remap48433",
  "remap48531", "remap49243", "remap49244", "remap67338", "remap67339",
  # removed by the repair of the late paths
  "load_slew103337", "load_slew92684", "load_slew92795", "load_slew93331", "load_slew94337", "rebuffer10260",
  "rebuffer24283", "rebuffer3077", "rebuffer31930", "rebuffer31951", "rebuffer34225", "rebuffer34266",
  "rebuffer34329", "rebuffer4049", "rebuffer4050", "rebuffer4051", "rebuffer41589", "rebuffer41745",
  "rebuffer4183", "rebuffer4185", "rebuffer4186", "rebuffer48722", "rebuffer49372", "rebuffer49429",
  "rebuffer7923", "wire100273", "wire101252", "wire101258", "wire102027", "wire93558", "wire93800",
  "wire93879", "wire94123", "wire94129", "wire95127", "wire98417", "wire98743", "wire98779", "wire98935",
  # moved by the repair and by legalization of the resized cells
  "_46235_", "_46266_", "_46695_", "_46721_", "_46740_", "_46772_", "_46776_", "_46781_", "_46784_",
  "_46806_", "_46916_", "_47969_", "_48222_", "_48390_", "_49073_", "_49076_", "_49108_", "_49116_",
  "_49124_", "_49134_", "_49170_", "_53130_", "_53163_", "_53178_", "_53404_", "_53567_", "_53587_",
  "_53902_", "_56415_", "_67776_", "_67811_", "_68092_", "_68161_", "_68164_", "_68346_", "_68390_",
  "_68515_", "hold52229", "hold52253", "hold52316", "load_slew103341", "load_slew35006", "load_slew35007",
  "load_slew35461", "load_slew36415", "load_slew40434", "load_slew40435", "load_slew92425", "load_slew92466",
  "load_slew92492", "load_slew93277", "load_slew94339", "load_slew95318", "load_slew98725", "rebuffer15860",
  "rebuffer17141", "rebuffer24282", "rebuffer25203", "rebuffer25204", "rebuffer30305", "rebuffer30365",
  "rebuffer30405", "rebuffer30486", "rebuffer31952", "rebuffer34252", "rebuffer40890", "rebuffer41590",
  "rebuffer41746", "rebuffer4184", "rebuffer46554", "rebuffer46565", "rebuffer46568", "rebuffer48067",
  "rebuffer48132", "rebuffer8795", "remap46854", "remap48152", "remap48287", "remap48441", "remap48442",
  "remap48455", "remap48555", "remap49248", "remap49283", "remap67196", "remap67231", "remap67308",
  "remap67462", "remap72366", "remap72369", "remap72458", "wire100599", "wire100849", "wire102589",
  "wire93585", "wire93610", "wire93945", "wire95374", "wire96846", "wire96848", "wire97535", "wire97853",
  "wire99207",
]
reason = "the patch sweeps the gates of the changed cones that drive nothing any more, and the repair removes, resizes and moves cells on the paths through the new stall term and the rebuilt s1_line end that missed setup after the patch, which legalization then moves"

# Rates after a fill that the specification promises for release 1.1 (section Throughput)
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

# 2-row tiles at one base after a fill, where the specification states a loss
[[goal]]
figure = "bench_refill_short_ack0_lines_per_kcycle"
min = 941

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

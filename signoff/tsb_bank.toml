# Bank partition sign-off
include = "signoff/tsb_bank.limits.toml"
design = "designs/tsb_bank.json"

[files]
synth = "build/tsb_bank/synth/tsb_bank.v"
def = "build/tsb_bank/final.def"
gds = "build/tsb_bank/final.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# SRAM from the run-time kit, with the project's model
[[macro]]
name = "fakeram7_64x28"
lef = "build/kit/asap7/lef/fakeram7_64x28.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["sim/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tsb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb_bank.shift.sdc"]

# Port budgets from the top's side, derived in the constraints guide
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The top's spine buffers drive and load every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The bank reset comes from a register of the top's reset synchronizer, so the bank has no crossing.

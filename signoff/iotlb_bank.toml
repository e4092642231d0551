include = "signoff/iotlb_bank.limits.toml"
design = "designs/iotlb_bank.json"

[files]
synth = "build/flow/iotlb_bank/results/asap7/iotlb_bank/base/1_2_yosys.v"
odb = "build/flow/iotlb_bank/results/asap7/iotlb_bank/base/6_final.odb"
gds = "build/flow/iotlb_bank/results/asap7/iotlb_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_bank_shift.sdc"]

# partition budgets, derived in the partition budgets page
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the kit's abstract and Liberty, with a model of our own
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# used by the rest of the top in the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "droop_sensor"
model = ["models/droop_sensor.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

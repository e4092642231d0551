include = "signoff/prefetch_tracker.limits.toml"
design = "designs/prefetch_tracker.json"

[files]
synth = "build/flow/prefetch_tracker/results/asap7/prefetch_tracker/base/1_2_yosys.v"
odb = "build/flow/prefetch_tracker/results/asap7/prefetch_tracker/base/6_final.odb"
gds = "build/flow/prefetch_tracker/results/asap7/prefetch_tracker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prefetch_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prefetch_tracker_shift.sdc"]

# partition budgets, derived in the partition budgets page
# the alarm synchronizer sits beside prefetch_stop, which gates the prefetch select directly
[[timing.port]]
name = ["prefetch_stop"]
modes = ["func"]
input_ns = [0.0, 0.25]

# links that pass straight to the top's pins keep the top's budget plus 60 ps of wire
[[timing.port]]
name = ["fabric_ready", "commit_ready"]
modes = ["func"]
input_ns = [0.0, 0.62]

# the top's snoop_response_ready pin has the snoop link's input delay
[[timing.port]]
name = ["snoop_response_ready"]
modes = ["func"]
input_ns = [0.0, 0.74]

[[timing.port]]
name = ["snoop_response_*", "fabric_*"]
modes = ["func"]
output_ns = [0.0, 0.685]

[[timing.port]]
name = ["commit_*", "snoop_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

# inputs from top registers that stand beside the tracker's edges
[[timing.port]]
name = ["result*", "done_*", "alloc_*", "grant_*", "snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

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
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# used by the rest of the top in the bench
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "droop_sensor"
model = ["models/droop_sensor.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

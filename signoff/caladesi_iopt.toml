include = "signoff/caladesi_iopt.limits.toml"
design = "designs/caladesi_iopt.json"

[files]
synth = "build/flow/caladesi_iopt/results/asap7/caladesi_iopt/base/1_2_yosys.v"
odb = "build/flow/caladesi_iopt/results/asap7/caladesi_iopt/base/6_final.odb"
gds = "build/flow/caladesi_iopt/results/asap7/caladesi_iopt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/caladesi_iopt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caladesi_iopt_shift.sdc"]

# hardened partitions
[[macro]]
name = "iotlb_bank"
lef = "build/flow/iotlb_bank/views/iotlb_bank.lef"
gds = "build/flow/iotlb_bank/results/asap7/iotlb_bank/base/6_final.gds"
lib = { slow = "build/flow/iotlb_bank/views/iotlb_bank_slow.lib", typical = "build/flow/iotlb_bank/views/iotlb_bank_typ.lib", fast = "build/flow/iotlb_bank/views/iotlb_bank_fast.lib" }

[[macro]]
name = "prefetch_tracker"
lef = "build/flow/prefetch_tracker/views/prefetch_tracker.lef"
gds = "build/flow/prefetch_tracker/results/asap7/prefetch_tracker/base/6_final.gds"
lib = { slow = "build/flow/prefetch_tracker/views/prefetch_tracker_slow.lib", typical = "build/flow/prefetch_tracker/views/prefetch_tracker_typ.lib", fast = "build/flow/prefetch_tracker/views/prefetch_tracker_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# droop sensor, a black box on its own supply
[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["models/droop_sensor.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and each enters a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "sensor_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets inactive and the synchronizer flops are ordinary chain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.alarm"]
reason = "the sensor's alarm is an asynchronous level, read by a two-flop synchronizer beside the tracker"

[[crossing]]
scheme = "synchroniser"
from = ["*u_threshold_sender*request_toggle", "*u_readout_sender*request_toggle",
        "*u_threshold_receiver*acknowledge_toggle", "*u_readout_receiver*acknowledge_toggle",
        "*u_sensor_interface*sensor_alive"]
reason = "the toggles of the threshold and readout handshakes and the sensor side's alive flag, each read by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_threshold_sender*held_data", "*u_readout_sender*held_data"]
reason = "handshake data is held by the sender until its toggle returns, and loaded on the synchronized toggle"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# VDD and VSS bumps sit on the M9 straps on a 40 um pitch for each rail, VDD at x = 26.16 + 40 i and VSS at
# x = 9.36 + 40 i (strap centres), with the rails staggered by 20 um in y. The site over the sensor belongs to
# VDD_SENSOR's own bump, on the sensor grid's M9 strap, so the VDD and VSS bumps there are left out.
[power]
sources.VDD = [
  ["M9", 26.16, 20.0], ["M9", 26.16, 60.0], ["M9", 26.16, 100.0], ["M9", 26.16, 140.0], ["M9", 26.16, 180.0],
  ["M9", 26.16, 220.0], ["M9", 66.16, 20.0], ["M9", 66.16, 60.0], ["M9", 66.16, 100.0], ["M9", 66.16, 140.0],
  ["M9", 66.16, 180.0], ["M9", 66.16, 220.0], ["M9", 106.16, 20.0], ["M9", 106.16, 60.0], ["M9", 106.16, 100.0],
  ["M9", 106.16, 140.0], ["M9", 106.16, 180.0], ["M9", 106.16, 220.0], ["M9", 146.16, 20.0], ["M9", 146.16, 60.0],
  ["M9", 146.16, 100.0], ["M9", 146.16, 140.0], ["M9", 146.16, 180.0], ["M9", 146.16, 220.0], ["M9", 186.16, 20.0],
  ["M9", 186.16, 60.0], ["M9", 186.16, 100.0], ["M9", 186.16, 180.0], ["M9", 186.16, 220.0], ["M9", 226.16, 20.0],
  ["M9", 226.16, 60.0], ["M9", 226.16, 100.0], ["M9", 226.16, 140.0], ["M9", 226.16, 180.0], ["M9", 226.16, 220.0],
  ["M9", 266.16, 20.0], ["M9", 266.16, 60.0], ["M9", 266.16, 100.0], ["M9", 266.16, 140.0], ["M9", 266.16, 180.0],
  ["M9", 266.16, 220.0], ["M9", 306.16, 20.0], ["M9", 306.16, 60.0], ["M9", 306.16, 100.0], ["M9", 306.16, 140.0],
  ["M9", 306.16, 180.0], ["M9", 306.16, 220.0], ["M9", 346.16, 20.0], ["M9", 346.16, 60.0], ["M9", 346.16, 100.0],
  ["M9", 346.16, 140.0], ["M9", 346.16, 180.0], ["M9", 346.16, 220.0]
]
sources.VSS = [
  ["M9", 9.36, 40.0], ["M9", 9.36, 80.0], ["M9", 9.36, 120.0], ["M9", 9.36, 160.0], ["M9", 9.36, 200.0],
  ["M9", 49.36, 40.0], ["M9", 49.36, 80.0], ["M9", 49.36, 120.0], ["M9", 49.36, 160.0], ["M9", 49.36, 200.0],
  ["M9", 89.36, 40.0], ["M9", 89.36, 80.0], ["M9", 89.36, 120.0], ["M9", 89.36, 160.0], ["M9", 89.36, 200.0],
  ["M9", 129.36, 40.0], ["M9", 129.36, 80.0], ["M9", 129.36, 120.0], ["M9", 129.36, 160.0], ["M9", 129.36, 200.0],
  ["M9", 169.36, 40.0], ["M9", 169.36, 80.0], ["M9", 169.36, 160.0], ["M9", 169.36, 200.0], ["M9", 209.36, 40.0],
  ["M9", 209.36, 80.0], ["M9", 209.36, 120.0], ["M9", 209.36, 160.0], ["M9", 209.36, 200.0], ["M9", 249.36, 40.0],
  ["M9", 249.36, 80.0], ["M9", 249.36, 120.0], ["M9", 249.36, 160.0], ["M9", 249.36, 200.0], ["M9", 289.36, 40.0],
  ["M9", 289.36, 80.0], ["M9", 289.36, 120.0], ["M9", 289.36, 160.0], ["M9", 289.36, 200.0], ["M9", 329.36, 40.0],
  ["M9", 329.36, 80.0], ["M9", 329.36, 120.0], ["M9", 329.36, 160.0], ["M9", 329.36, 200.0]
]
sources.VDD_SENSOR = [["M9", 182.85, 125.0]]

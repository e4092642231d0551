include = ["signoff/caladesi_iopt.limits.toml", "signoff/caladesi_iopt.bumps.toml"]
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
scheme = "synchroniser"
from = ["*u_core_reset_synchronizer*"]
reason = "the synchronized core reset, read by a two-flop synchronizer on sensor_clk that clears the sensor's threshold register"

[[crossing]]
scheme = "qualified"
from = ["*u_threshold_sender*held_data", "*u_readout_sender*held_data"]
reason = "handshake data is held by the sender until its toggle returns, and loaded on the synchronized toggle"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# VDD and VSS bumps sit on the M9 straps on a 40 um pitch for each rail, the rails staggered by 20 um in y,
# and VDD_SENSOR has its own bump over the sensor grid, where no core bump lands. Each bump feeds the strap
# under its 16 um pad, so its feed points (signoff/caladesi_iopt.bumps.toml) lie along that strap.

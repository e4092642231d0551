{
  "top": "caladesi_iopt",
  "files": [
    "rtl/caladesi_pkg.sv",
    "rtl/bank_ecc_pkg.sv",
    "rtl/bank_secded_correct.sv",
    "rtl/bank_secded_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_lookup.sv",
    "rtl/bank_miss_handler.sv",
    "rtl/bank_secded_encode.sv",
    "rtl/bank_row_writer.sv",
    "rtl/config_registers.sv",
    "rtl/dispatch_queue.sv",
    "rtl/dispatch.sv",
    "rtl/droop_sensor.sv",
    "rtl/skid_buffer.sv",
    "rtl/fill_router.sv",
    "rtl/ingress.sv",
    "rtl/invalidation_merge.sv",
    "rtl/sram_256x128.sv",
    "rtl/iotlb_bank.sv",
    "rtl/regfile_64x64.sv",
    "rtl/tracker_allocation.sv",
    "rtl/tracker_pair_prefix.sv",
    "rtl/tracker_age_count.sv",
    "rtl/tracker_prefix_or.sv",
    "rtl/tracker_onehot_mux.sv",
    "rtl/tracker_commit.sv",
    "rtl/tracker_entry_group.sv",
    "rtl/tracker_entry_table.sv",
    "rtl/tracker_prefetch.sv",
    "rtl/tracker_snoop.sv",
    "rtl/prefetch_tracker.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_return.sv",
    "rtl/toggle_handshake_receiver.sv",
    "rtl/toggle_handshake_sender.sv",
    "rtl/sensor_interface.sv",
    "rtl/walk_arbiter.sv",
    "rtl/caladesi_iopt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "sensor_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sensor_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "caladesi_tb",
    "files": [
      "tb/caladesi_tb_hooks.sv",
      "tb/caladesi_model.sv",
      "tb/mesh_stop.sv",
      "tb/fabric_model.sv",
      "tb/walker_model.sv",
      "tb/droop_control.sv",
      "tb/caladesi_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=alarm",
      "+test=translation",
      "+test=config",
      "+test=backpressure +seed=7",
      "+test=errors",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sensor +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=latency",
      "+test=ordering +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/caladesi_model.sv",
  "macros": [
    "iotlb_bank",
    "prefetch_tracker",
    "droop_sensor",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/caladesi_iopt/config.mk",
    "sdc": [
      "constraints/caladesi_iopt.sdc"
    ]
  },
  "goal": {"figure": "bench_commit_rate", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

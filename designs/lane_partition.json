{
  "top": "lane_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/partition/clock_monitor.sv",
    "rtl/partition/config_copy.sv",
    "rtl/partition/frame_counter.sv",
    "rtl/partition/lane_fifo.sv",
    "rtl/partition/lane_ingress.sv",
    "rtl/partition/lane_partition.sv",
    "rtl/partition/lane_status.sv",
    "rtl/partition/lock_control.sv",
    "rtl/partition/marker_correlator.sv",
    "rtl/partition/marker_removal.sv",
    "rtl/partition/word_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pingo_dil_tb",
    "files": [
      "rtl/common/sram_128x64.sv",
      "rtl/top/ahb_register_file.sv",
      "rtl/top/bank.sv",
      "rtl/top/bank_write_stage.sv",
      "rtl/top/configuration_sweep.sv",
      "rtl/top/crossbar.sv",
      "rtl/top/decoder_port.sv",
      "rtl/top/frame_start_control.sv",
      "rtl/top/pingo_dil.sv",
      "rtl/top/read_scheduler.sv",
      "rtl/top/status_collection.sv",
      "models/fakeregfile_128x64.sv",
      "tb/pingo_dil_model_pkg.sv",
      "tb/ahb_master.sv",
      "tb/lane_source.sv",
      "tb/codeword_checker.sv",
      "tb/pingo_dil_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=lane_reset",
      "+test=lane_clock",
      "+test=lock",
      "+test=offsets",
      "+test=skew",
      "+test=registers",
      "+test=frame128",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pingo_dil_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lane_partition.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

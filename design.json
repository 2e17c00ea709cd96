{
  "top": "seymouria_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x32.sv",
    "rtl/dpd_capture_fifo.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_correlator.sv",
    "rtl/dpd_error.sv",
    "rtl/dpd_transform.sv",
    "rtl/dpd_update.sv",
    "rtl/dpd_drive.sv",
    "rtl/dpd_packet.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/seymouria_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cap_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seymouria_dpd_tb",
    "files": [
      "tb/dpd_tb_pkg.sv",
      "tb/seymouria_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packets +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=lanes +seed=1",
      "+test=lanes +seed=2",
      "+test=peaks +seed=1",
      "+test=peaks +seed=2",
      "+test=fullscale",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

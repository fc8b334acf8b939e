{
  "top": "htf_sector",
  "files": [
    "rtl/htf_pkg.sv",
    "rtl/htf_axi_slave.sv",
    "rtl/htf_bank_queue.sv",
    "rtl/htf_clock_gate.sv",
    "rtl/htf_column.sv",
    "rtl/htf_csr.sv",
    "rtl/htf_event_ctl.sv",
    "rtl/htf_link_in.sv",
    "rtl/htf_readout.sv",
    "rtl/htf_reset_sync.sv",
    "rtl/htf_rf128x64.sv",
    "rtl/htf_sat_counter.sv",
    "rtl/htf_sector.sv",
    "rtl/htf_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htf_tb",
    "files": [
      "model/htf_model_pkg.sv",
      "tb/htf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=readout",
      "+test=config",
      "+test=counters",
      "+test=saturation",
      "+test=events",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_both",
      "+test=random"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/htf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/htf_sector.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_top*.sv",
    "rtl/mre_chunk*.sv",
    "rtl/mre_slice*.sv",
    "rtl/mre_ram_*.sv",
    "rtl/mre_rf_64x64.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pkt_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pkt_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_ref_model.sv",
      "tb/mre_network.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sack_latency",
      "+test=packet_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=loss_recovery",
      "+test=registers",
      "+test=ack_rules",
      "+test=hazards",
      "+test=issue_stall,completion_stall",
      "+test=single_slice",
      "+test=pending_access,sustained_posting"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mre_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "mre_chunk",
    "mre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_top/config.mk",
    "sdc": [
      "constraints/mre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

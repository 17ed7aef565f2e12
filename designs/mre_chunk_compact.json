{
  "top": "mre_chunk",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_chunk*.sv",
    "rtl/mre_ram_128x64.sv",
    "rtl/mre_ram_256x32.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pkt_clk",
      "period_ns": 1.0256,
      "target_ns": 1.0256
    }
  ],
  "reset": {
    "port": "pkt_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/mre_sync.sv",
      "rtl/mre_top*.sv",
      "rtl/mre_slice*.sv",
      "rtl/mre_ram_256x64.sv",
      "rtl/mre_rf_64x64.sv",
      "tb/mre_ref_model.sv",
      "tb/mre_network.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_chunk",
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
  "spec": "doc/plan.rst",
  "model": "tb/mre_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_chunk_compact/config.mk",
    "sdc": [
      "constraints/mre_chunk.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

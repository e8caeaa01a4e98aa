{
  "top": "tmu_slice",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_bucket_index.sv",
    "rtl/tmu_bank_128x64.sv",
    "rtl/tmu_bank_64x64.sv",
    "rtl/tmu_bank_set.sv",
    "rtl/tmu_slice_fifo.sv",
    "rtl/tmu_flush_engine.sv",
    "rtl/tmu_issue.sv",
    "rtl/tmu_forward.sv",
    "rtl/tmu_match.sv",
    "rtl/tmu_comm_state.sv",
    "rtl/tmu_resolve.sv",
    "rtl/tmu_resume_hold.sv",
    "rtl/tmu_slice_output.sv",
    "rtl/tmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmu_tb",
    "files": [
      "rtl/tmu_reset_pipeline.sv",
      "rtl/tmu_skid_buffer.sv",
      "rtl/tmu_ingress_order.sv",
      "rtl/tmu_decoder.sv",
      "rtl/tmu_dispatch.sv",
      "rtl/tmu_slice_queue.sv",
      "rtl/tmu_launch.sv",
      "rtl/tmu_return_buffer.sv",
      "rtl/tmu_merge.sv",
      "rtl/tmu_top.sv",
      "tb/tmu_tb_model.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bucket",
      "+test=forwarding",
      "+test=matching",
      "+test=counters",
      "+test=full",
      "+test=firmware",
      "+test=stalls",
      "+test=reset",
      "+test=ordering",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu_slice/config.mk",
    "sdc": [
      "constraints/tmu_slice_func.sdc",
      "constraints/tmu_slice_shift.sdc"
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

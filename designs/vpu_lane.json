{
  "top": "vpu_lane",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_regfile_bank.sv",
    "rtl/vpu_fma_prepare.sv",
    "rtl/vpu_fma_multiply.sv",
    "rtl/vpu_fma_csa.sv",
    "rtl/vpu_fma_align.sv",
    "rtl/vpu_fma_sum.sv",
    "rtl/vpu_fma_compound_adder.sv",
    "rtl/vpu_fma_increment.sv",
    "rtl/vpu_fma_lzc.sv",
    "rtl/vpu_fma_normalize.sv",
    "rtl/vpu_fma_round.sv",
    "rtl/vpu_fma.sv",
    "rtl/vpu_lane_bank.sv",
    "rtl/vpu_lane_operand.sv",
    "rtl/vpu_lane_result.sv",
    "rtl/vpu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vpu_top_tb",
    "files": [
      "rtl/vpu_sync.sv",
      "rtl/vpu_reset_sync.sv",
      "rtl/vpu_issue_fifo.sv",
      "rtl/vpu_issue_queue.sv",
      "rtl/vpu_issue_sched.sv",
      "rtl/vpu_issue_cmp.sv",
      "rtl/vpu_issue_lanes.sv",
      "rtl/vpu_permute.sv",
      "rtl/vpu_mgmt_port.sv",
      "rtl/vpu_mgmt_core.sv",
      "rtl/vpu_mgmt.sv",
      "rtl/vpu_stq_priority.sv",
      "rtl/vpu_stq.sv",
      "rtl/vpu_top.sv",
      "tb/vpu_model_pkg.sv",
      "tb/vpu_l1_model.sv",
      "tb/vpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ieee_ops.hex",
      "tests/cases/ieee_expect.hex",
      "tests/cases/fp64_known.txt"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=ieee",
      "+test=chains",
      "+test=shuffle",
      "+test=conflicts",
      "+test=memory",
      "+test=spare",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/sdc/vpu_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
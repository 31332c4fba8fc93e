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
  "bench": null,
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
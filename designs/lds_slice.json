{
  "top": "lds_slice",
  "files": [
    "rtl/lds_slice.v",
    "rtl/lds_bank.v",
    "rtl/lds_lane_select.v",
    "rtl/lds_word_match.v",
    "rtl/lds_atomic_alu.v",
    "rtl/lds_write_buffer.v",
    "rtl/lds_return_select.v",
    "rtl/lds_sram.v",
    "rtl/lds_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lds_tb",
    "files": [
      "rtl/lds.v",
      "rtl/lds_beat_buffer.v",
      "rtl/lds_column_combine.v",
      "rtl/lds_combine.v",
      "rtl/lds_decode.v",
      "rtl/lds_far_xbar.v",
      "rtl/lds_front_end.v",
      "rtl/lds_merge.v",
      "rtl/lds_mode_ctrl.v",
      "rtl/lds_pass_select.v",
      "rtl/lds_reg_port.v",
      "rtl/lds_sync.v",
      "tb/lds_ref.sv",
      "tb/lds_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_a0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +mode=paired",
      "+test=random +seed=3 +mode=paired +beats=1000",
      "+test=ops",
      "+test=same_word",
      "+test=cmpswap",
      "+test=offsets",
      "+test=shared",
      "+test=mode_change",
      "+test=reset_clk",
      "+test=reset_reg"
    ]
  },
  "spec": "doc/microarchitecture.rst",
  "model": "tb/lds_ref.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lds_slice/config.mk",
    "sdc": [
      "constraints/lds_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

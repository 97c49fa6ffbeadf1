{
  "top": "lds",
  "files": [
    "rtl/lds.v",
    "rtl/lds_atomic_alu.v",
    "rtl/lds_bank.v",
    "rtl/lds_beat_buffer.v",
    "rtl/lds_clock_gate.v",
    "rtl/lds_column_combine.v",
    "rtl/lds_combine.v",
    "rtl/lds_decode.v",
    "rtl/lds_far_xbar.v",
    "rtl/lds_front_end.v",
    "rtl/lds_lane_select.v",
    "rtl/lds_merge.v",
    "rtl/lds_mode_ctrl.v",
    "rtl/lds_pass_select.v",
    "rtl/lds_reg_port.v",
    "rtl/lds_return_select.v",
    "rtl/lds_slice.v",
    "rtl/lds_sram.v",
    "rtl/lds_sync.v",
    "rtl/lds_word_match.v",
    "rtl/lds_write_buffer.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lds_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=3 +mode=paired +beats=1000",
      "+test=ops",
      "+test=same_word",
      "+test=cmpswap",
      "+test=offsets",
      "+test=shared",
      "+test=mode_change",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=power_up +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lds_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "lds_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lds/config.mk",
    "sdc": [
      "constraints/lds_func.sdc"
    ]
  },
  "goal": {
    "figure": "wave_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dxu",
  "files": [
    "rtl/dxu.sv",
    "rtl/dxu_bank.sv",
    "rtl/dxu_bcd_cla.sv",
    "rtl/dxu_cfg_port.sv",
    "rtl/dxu_clock_gate.sv",
    "rtl/dxu_completion.sv",
    "rtl/dxu_digit_check.sv",
    "rtl/dxu_divider.sv",
    "rtl/dxu_ex_booking.sv",
    "rtl/dxu_ex_check.sv",
    "rtl/dxu_ex_sequence.sv",
    "rtl/dxu_execute.sv",
    "rtl/dxu_issue_queue.sv",
    "rtl/dxu_mbist.sv",
    "rtl/dxu_multiplier.sv",
    "rtl/dxu_operand_buffer.sv",
    "rtl/dxu_regs.sv",
    "rtl/dxu_reset_sync.sv",
    "rtl/dxu_result_buffer.sv",
    "rtl/dxu_rotator.sv",
    "rtl/dxu_scoreboard.sv",
    "rtl/dxu_select.sv",
    "rtl/dxu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dxu_tb",
    "files": [
      "model/dxu_ref_pkg.sv",
      "tb/dxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=add_stream",
      "+test=add_latency,issue_edges",
      "+test=mul_div",
      "+test=virus",
      "+test=exceptions",
      "+test=slots",
      "+test=long_tie",
      "+test=store",
      "+test=resets",
      "+test=registers,clear_meets_event",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dxu_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dxu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware-Software Co-Design for Decimal Multiplication"
    ]
  }
}

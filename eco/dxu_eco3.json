{
  "top": "dxu",
  "files": [
    "build/eco3/src/rtl/dxu.sv",
    "build/eco3/src/rtl/dxu_bank.sv",
    "build/eco3/src/rtl/dxu_bcd_cla.sv",
    "build/eco3/src/rtl/dxu_cfg_port.sv",
    "build/eco3/src/rtl/dxu_clock_gate.sv",
    "build/eco3/src/rtl/dxu_completion.sv",
    "build/eco3/src/rtl/dxu_digit_check.sv",
    "build/eco3/src/rtl/dxu_divider.sv",
    "build/eco3/src/rtl/dxu_ex_booking.sv",
    "build/eco3/src/rtl/dxu_ex_check.sv",
    "build/eco3/src/rtl/dxu_ex_sequence.sv",
    "build/eco3/src/rtl/dxu_execute.sv",
    "build/eco3/src/rtl/dxu_issue_queue.sv",
    "build/eco3/src/rtl/dxu_mbist.sv",
    "build/eco3/src/rtl/dxu_multiplier.sv",
    "build/eco3/src/rtl/dxu_operand_buffer.sv",
    "build/eco3/src/rtl/dxu_regs.sv",
    "build/eco3/src/rtl/dxu_reset_sync.sv",
    "build/eco3/src/rtl/dxu_result_buffer.sv",
    "build/eco3/src/rtl/dxu_rotator.sv",
    "build/eco3/src/rtl/dxu_scoreboard.sv",
    "build/eco3/src/rtl/dxu_select.sv",
    "build/eco3/src/rtl/dxu_sync.sv"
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
      "build/eco3/src/model/dxu_ref_pkg.sv",
      "build/eco3/src/tb/dxu_tb.sv"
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
      "+test=resets,mbist_resets,start_meets_reset,start_meets_port_reset",
      "+test=registers,clear_meets_event,counter_resets,rdata_reset",
      "+test=mbist,mbist_ignored,mbist_edges",
      "+test=mbist_fault +sram_fault=bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/dxu_ref_pkg.sv",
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

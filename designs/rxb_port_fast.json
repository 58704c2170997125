{
  "top": "rxb_port",
  "files": [
    "rtl/lib/rxb_gray_pkg.sv",
    "rtl/lib/rxb_sync.sv",
    "rtl/lib/rxb_clock_gate.sv",
    "rtl/lib/rxb_gray_ptr.sv",
    "rtl/lib/rxb_gray_fifo.sv",
    "rtl/port/rxb_port_pkg.sv",
    "rtl/port/rxb_reset_ctrl.sv",
    "rtl/port/rxb_core_write.sv",
    "rtl/port/rxb_core_read.sv",
    "rtl/port/rxb_write_ctrl.sv",
    "rtl/port/rxb_walker.sv",
    "rtl/port/rxb_aligner.sv",
    "rtl/port/rxb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 0.765228,
      "target_ns": 0.765228
    },
    {
      "port": "cclk",
      "period_ns": 0.826446,
      "target_ns": 0.826446
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "rtl/lib/sram_256x128.sv",
      "rtl/top/rxb_reset.sv",
      "rtl/top/rxb_bank_arbiter.sv",
      "rtl/top/rxb_bank_side.sv",
      "rtl/top/rxb_scoreboard.sv",
      "rtl/top/rxb_exchange_regs.sv",
      "rtl/top/rxb_ahb_regs.sv",
      "rtl/top/rxb_top.sv",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cclk_period_ns=0.826446",
      "+test=latency +cclk_period_ns=0.826446",
      "+test=reset_x +cclk_period_ns=0.826446",
      "+test=reset_core +cclk_period_ns=0.826446",
      "+test=reset_fabric +cclk_period_ns=0.826446",
      "+test=scoreboard +cclk_period_ns=0.826446",
      "+test=position +cclk_period_ns=0.826446",
      "+test=banks +cclk_period_ns=0.826446",
      "+test=hold +cclk_period_ns=0.826446",
      "+test=align +cclk_period_ns=0.826446",
      "+test=edges +cclk_period_ns=0.826446",
      "+test=registers +cclk_period_ns=0.826446"
    ],
    "instance": "dut.partition1",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rxb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_port/setup.tcl",
    "sdc": [
      "constraints/rxb_port_fast.func.sdc"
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

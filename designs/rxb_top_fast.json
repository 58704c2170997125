{
  "top": "rxb_top",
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
    "rtl/port/rxb_port.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/top/rxb_reset.sv",
    "rtl/top/rxb_bank_arbiter.sv",
    "rtl/top/rxb_bank_side.sv",
    "rtl/top/rxb_scoreboard.sv",
    "rtl/top/rxb_exchange_regs.sv",
    "rtl/top/rxb_ahb_regs.sv",
    "rtl/top/rxb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 0.765228,
      "target_ns": 0.765228
    },
    {
      "port": "cclk0",
      "period_ns": 0.826446,
      "target_ns": 0.826446
    },
    {
      "port": "cclk1",
      "period_ns": 0.826446,
      "target_ns": 0.826446
    },
    {
      "port": "cclk2",
      "period_ns": 0.826446,
      "target_ns": 0.826446
    },
    {
      "port": "cclk3",
      "period_ns": 0.826446,
      "target_ns": 0.826446
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "crst0_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "crst1_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "crst2_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "crst3_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "frst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rxb_model.py",
  "macros": [
    "fakeram_256x128",
    "rxb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_top/setup.tcl",
    "sdc": [
      "constraints/rxb_top_fast.func.sdc"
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

{
  "top": "rpr",
  "files": [
    "rtl/rpr_pkg.sv",
    "rtl/rpr_clock_gate.sv",
    "rtl/rpr_sync.sv",
    "rtl/rpr_reset_sync.sv",
    "rtl/rpr_sram_256x64.sv",
    "rtl/rpr_coef.sv",
    "rtl/rpr_mac8_level.sv",
    "rtl/rpr_mac8.sv",
    "rtl/rpr_cmd_position.sv",
    "rtl/rpr_cmd.sv",
    "rtl/rpr_window_fifo.sv",
    "rtl/rpr_window_lookup.sv",
    "rtl/rpr_window_request.sv",
    "rtl/rpr_window_reader.sv",
    "rtl/rpr_window_banks.sv",
    "rtl/rpr_window.sv",
    "rtl/rpr_hfilter.sv",
    "rtl/rpr_rowfile.sv",
    "rtl/rpr_vfilter.sv",
    "rtl/rpr_apb_regs.sv",
    "rtl/rpr_cfg_shadow.sv",
    "rtl/rpr_bus_pipe.sv",
    "rtl/rpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpr_tb",
    "files": [
      "tb/rpr_tb_pkg.sv",
      "tb/rpr_tb_clocks.sv",
      "tb/rpr_tb_apb.sv",
      "tb/rpr_tb_cache.sv",
      "tb/rpr_tb_driver.sv",
      "tb/rpr_tb_scoreboard.sv",
      "tb/rpr_tb_monitor.sv",
      "tb/rpr_tb_bus.sv",
      "tb/rpr_tb_sequencer.sv",
      "tb/rpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=luma",
      "+test=chroma",
      "+test=edges",
      "+test=review",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=config",
      "+test=flat"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rpr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rpr_func.sdc"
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
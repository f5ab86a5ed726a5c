{
  "top": "furth_chip",
  "files": [
    "build/eco/src/rtl/coef_store.sv",
    "build/eco/src/rtl/furth_clock_gate.sv",
    "build/eco/src/rtl/furth_clock_invert.sv",
    "build/eco/src/rtl/furth_clock_mux.sv",
    "build/eco/src/rtl/furth_core.sv",
    "build/eco/src/rtl/furth_reset_sync.sv",
    "build/eco/src/rtl/furth_sram_1p2048x64.sv",
    "build/eco/src/rtl/furth_sram_2p512x32.sv",
    "build/eco/src/rtl/furth_sync.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/merge.sv",
    "build/eco/src/rtl/ring_rx.sv",
    "build/eco/src/rtl/ring_store.sv",
    "build/eco/src/rtl/ring_tx.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/spi_port.sv",
    "build/eco/src/rtl/spi_registers.sv",
    "build/eco/src/rtl/spi_shift.sv",
    "build/eco/src/rtl/sym_rx.sv",
    "build/eco/src/rtl/sym_store.sv",
    "build/eco/src/rtl/sym_tx.sv",
    "build/eco/src/rtl/furth_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "ring_in_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "sym_in_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "furth_tb",
    "files": [
      "build/eco/src/tb/furth_link_tx.sv",
      "build/eco/src/tb/furth_link_rx.sv",
      "build/eco/src/tb/furth_spi_master.sv",
      "build/eco/src/tb/furth_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=holds",
      "+test=resets",
      "+test=spi",
      "+test=delay3",
      "+test=delay10",
      "+test=late",
      "+test=overflow",
      "+test=position0",
      "+test=position3",
      "+test=testmode",
      "+test=restarts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/furth_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

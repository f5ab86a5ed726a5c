{
  "top": "furth_chip",
  "files": [
    "rtl/coef_store.sv",
    "rtl/furth_clock_gate.sv",
    "rtl/furth_clock_invert.sv",
    "rtl/furth_clock_mux.sv",
    "rtl/furth_clock_shape.sv",
    "rtl/furth_core.sv",
    "rtl/furth_reset_sync.sv",
    "rtl/furth_sram_1p2048x64.sv",
    "rtl/furth_sram_2p512x32.sv",
    "rtl/furth_store_clock.sv",
    "rtl/furth_sync.sv",
    "rtl/mac_lane.sv",
    "rtl/merge.sv",
    "rtl/ring_rx.sv",
    "rtl/ring_store.sv",
    "rtl/ring_tx.sv",
    "rtl/scheduler.sv",
    "rtl/spi_port.sv",
    "rtl/spi_registers.sv",
    "rtl/spi_shift.sv",
    "rtl/sym_rx.sv",
    "rtl/sym_store.sv",
    "rtl/sym_tx.sv",
    "rtl/furth_chip.sv"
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
      "tb/furth_link_tx.sv",
      "tb/furth_link_rx.sv",
      "tb/furth_spi_master.sv",
      "tb/furth_tb.sv"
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

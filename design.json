{
  "top": "scampi_chip",
  "files": [
    "rtl/scampi_pkg.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/config_register.sv",
    "rtl/edge_unit.sv",
    "rtl/event_counter.sv",
    "rtl/event_in.sv",
    "rtl/gate_combine.sv",
    "rtl/hist_addr.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/readout.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/scale.sv",
    "rtl/scampi_chip.sv",
    "rtl/scampi_core.sv",
    "rtl/sort_unit.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_count.sv",
    "rtl/sram_edge.sv",
    "rtl/sram_guard.sv",
    "rtl/sync_bit.sv",
    "rtl/unmix.sv",
    "rtl/unmix_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ev_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rd_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scampi_tb",
    "files": [
      "tb/scampi_tb_pkg.sv",
      "tb/scampi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist,spi,drain,cases,windows,events +sram_fault_bist=2",
      "+test=counters +counter_preload=tests/cases/carry.preload.hex +counter_preload_ns=150000",
      "+test=reset_core",
      "+test=reset_readout,reset_ports",
      "+test=reset_chip",
      "+test=reset_all +seed=7",
      "+test=descriptors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/scampi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "event_time_by_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

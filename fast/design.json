{
  "top": "leery_cata",
  "files": [
    "build/fast/src/rtl/clk_gate.sv",
    "build/fast/src/rtl/sync_bit.sv",
    "build/fast/src/rtl/sync_bus.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/eb_ram.sv",
    "build/fast/src/rtl/dl_bank.sv",
    "build/fast/src/rtl/lane_rx.sv",
    "build/fast/src/rtl/lane_drain.sv",
    "build/fast/src/rtl/dl_channel.sv",
    "build/fast/src/rtl/bank_sched.sv",
    "build/fast/src/rtl/read_select.sv",
    "build/fast/src/rtl/sincos_table.sv",
    "build/fast/src/rtl/nco_sincos.sv",
    "build/fast/src/rtl/derotator.sv",
    "build/fast/src/rtl/out_stage.sv",
    "build/fast/src/rtl/timing_loop.sv",
    "build/fast/src/rtl/delay_calc.sv",
    "build/fast/src/rtl/freq_loop.sv",
    "build/fast/src/rtl/axil_regs.sv",
    "build/fast/src/rtl/leery_cata.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "rx_clk0",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk1",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk2",
      "period_ns": 4.068,
      "target_ns": 4.068
    },
    {
      "port": "rx_clk3",
      "period_ns": 4.068,
      "target_ns": 4.068
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leery_cata_tb",
    "files": [
      "build/fast/src/tb/leery_tb_pkg.sv",
      "build/fast/src/tb/leery_cata_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_lanes",
      "+test=stalls",
      "+test=repeated_stalls",
      "+test=delays",
      "+test=loops",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=stopped_clock",
      "+test=word_phase",
      "+test=lane_reset_marker",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/leery_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast/config.mk",
    "sdc": [
      "constraints/leery_cata_fast.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

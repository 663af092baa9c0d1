{
  "top": "heze_sqm12",
  "files": [
    "rtl/sqm_sync.sv",
    "rtl/sqm_reset_sync.sv",
    "rtl/sqm_reset_release.sv",
    "rtl/sqm_clock_gate.sv",
    "rtl/sqm_sram_wrap.sv",
    "rtl/sqm_carrier_nco.sv",
    "rtl/sqm_code_gen.sv",
    "rtl/sqm_tap_bank.sv",
    "rtl/sqm_shape_acc.sv",
    "rtl/sqm_channel_regs.sv",
    "rtl/sqm_channel.sv",
    "rtl/sqm_column_merge.sv",
    "rtl/sqm_sample_in.sv",
    "rtl/sqm_metric_gate.sv",
    "rtl/sqm_metric.sv",
    "rtl/sqm_stream.sv",
    "rtl/sqm_apb_bridge.sv",
    "rtl/sqm_regfile.sv",
    "rtl/heze_sqm.sv",
    "rtl/heze_sqm12.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "heze_sqm12_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/heze_sqm12_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/golden12"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden +golden=golden12",
      "+test=resets",
      "+test=databits",
      "+test=ratios,shortepoch",
      "+test=spacing",
      "+test=stall",
      "+test=reenable",
      "+test=apb",
      "+test=samples",
      "+test=refresh",
      "+test=handover,epoch_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/heze_sqm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/heze_sqm12.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 250
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

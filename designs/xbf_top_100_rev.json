{
  "top": "xbf_top",
  "files": [
    "build/rev100/src/rtl/xbf_bank.sv",
    "build/rev100/src/rtl/xbf_bank_ram.sv",
    "build/rev100/src/rtl/xbf_beam_output.sv",
    "build/rev100/src/rtl/xbf_beam_products.sv",
    "build/rev100/src/rtl/xbf_beam_tree.sv",
    "build/rev100/src/rtl/xbf_clock_gate.sv",
    "build/rev100/src/rtl/xbf_dump.sv",
    "build/rev100/src/rtl/xbf_fifo.sv",
    "build/rev100/src/rtl/xbf_mac.sv",
    "build/rev100/src/rtl/xbf_merger.sv",
    "build/rev100/src/rtl/xbf_metal_tie.sv",
    "build/rev100/src/rtl/xbf_part.sv",
    "build/rev100/src/rtl/xbf_part_broadcast.sv",
    "build/rev100/src/rtl/xbf_part_dump.sv",
    "build/rev100/src/rtl/xbf_part_input.sv",
    "build/rev100/src/rtl/xbf_part_weights.sv",
    "build/rev100/src/rtl/xbf_regs.sv",
    "build/rev100/src/rtl/xbf_reset.sv",
    "build/rev100/src/rtl/xbf_reset_stage.sv",
    "build/rev100/src/rtl/xbf_reset_sync.sv",
    "build/rev100/src/rtl/xbf_skid.sv",
    "build/rev100/src/rtl/xbf_slot_fifo.sv",
    "build/rev100/src/rtl/xbf_slice.sv",
    "build/rev100/src/rtl/xbf_sync.sv",
    "build/rev100/src/rtl/xbf_top.sv",
    "build/rev100/src/rtl/xbf_updater.sv",
    "build/rev100/src/rtl/xbf_weight_ram.sv",
    "build/rev100/src/rtl/xbf_weights.sv",
    "build/rev100/src/rtl/xbf_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "axi_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbf_tb",
    "files": [
      "build/rev100/src/model/xbf_model_pkg.sv",
      "build/rev100/src/tb/xbf_tb.sv"
    ],
    "inc": [
      "build/rev100/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=rounding",
      "+test=dump_stall",
      "+test=update_off",
      "+test=beam_stall",
      "+test=malformed",
      "+test=random +seed=3",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sweep",
      "+test=registers",
      "+test=weights",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev100/src/model/xbf_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "xbf_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/xbf_top_100_rev/settings.tcl",
    "sdc": [
      "constraints/xbf_top_100.func.sdc"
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

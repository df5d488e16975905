{
  "top": "xbf_top",
  "files": [
    "build/eco/metal/src/rtl/xbf_bank.sv",
    "build/eco/metal/src/rtl/xbf_bank_ram.sv",
    "build/eco/metal/src/rtl/xbf_beam_output.sv",
    "build/eco/metal/src/rtl/xbf_beam_products.sv",
    "build/eco/metal/src/rtl/xbf_beam_tree.sv",
    "build/eco/metal/src/rtl/xbf_clock_gate.sv",
    "build/eco/metal/src/rtl/xbf_dump.sv",
    "build/eco/metal/src/rtl/xbf_fifo.sv",
    "build/eco/metal/src/rtl/xbf_mac.sv",
    "build/eco/metal/src/rtl/xbf_merger.sv",
    "build/eco/metal/src/rtl/xbf_metal_tie.sv",
    "build/eco/metal/src/rtl/xbf_part.sv",
    "build/eco/metal/src/rtl/xbf_part_broadcast.sv",
    "build/eco/metal/src/rtl/xbf_part_dump.sv",
    "build/eco/metal/src/rtl/xbf_part_input.sv",
    "build/eco/metal/src/rtl/xbf_part_weights.sv",
    "build/eco/metal/src/rtl/xbf_regs.sv",
    "build/eco/metal/src/rtl/xbf_reset.sv",
    "build/eco/metal/src/rtl/xbf_reset_sync.sv",
    "build/eco/metal/src/rtl/xbf_skid.sv",
    "build/eco/metal/src/rtl/xbf_slice.sv",
    "build/eco/metal/src/rtl/xbf_sync.sv",
    "build/eco/metal/src/rtl/xbf_top.sv",
    "build/eco/metal/src/rtl/xbf_updater.sv",
    "build/eco/metal/src/rtl/xbf_weight_ram.sv",
    "build/eco/metal/src/rtl/xbf_weights.sv",
    "build/eco/metal/src/rtl/xbf_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "build/eco/metal/src/model/xbf_model_pkg.sv",
      "build/eco/metal/src/tb/xbf_tb.sv"
    ],
    "inc": [
      "build/eco/metal/src/tb"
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
  "model": "build/eco/metal/src/model/xbf_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "xbf_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/xbf_top/setup.tcl",
    "sdc": [
      "constraints/xbf_top.func.sdc"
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

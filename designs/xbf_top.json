{
  "top": "xbf_top",
  "files": [
    "rtl/xbf_bank.sv",
    "rtl/xbf_bank_ram.sv",
    "rtl/xbf_beam_output.sv",
    "rtl/xbf_beam_products.sv",
    "rtl/xbf_beam_tree.sv",
    "rtl/xbf_clock_gate.sv",
    "rtl/xbf_dump.sv",
    "rtl/xbf_fifo.sv",
    "rtl/xbf_mac.sv",
    "rtl/xbf_merger.sv",
    "rtl/xbf_metal_tie.sv",
    "rtl/xbf_part.sv",
    "rtl/xbf_part_broadcast.sv",
    "rtl/xbf_part_dump.sv",
    "rtl/xbf_part_input.sv",
    "rtl/xbf_part_weights.sv",
    "rtl/xbf_regs.sv",
    "rtl/xbf_reset.sv",
    "rtl/xbf_reset_sync.sv",
    "rtl/xbf_skid.sv",
    "rtl/xbf_slice.sv",
    "rtl/xbf_sync.sv",
    "rtl/xbf_top.sv",
    "rtl/xbf_updater.sv",
    "rtl/xbf_weight_ram.sv",
    "rtl/xbf_weights.sv",
    "rtl/xbf_west.sv"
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
      "model/xbf_model_pkg.sv",
      "tb/xbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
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
  "model": "model/xbf_model_pkg.sv",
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

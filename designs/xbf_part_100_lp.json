{
  "top": "xbf_part",
  "files": [
    "build/lp/src/rtl/xbf_clock_gate.sv",
    "build/lp/src/rtl/xbf_beam_output.sv",
    "build/lp/src/rtl/xbf_beam_products.sv",
    "build/lp/src/rtl/xbf_beam_tree.sv",
    "build/lp/src/rtl/xbf_mac.sv",
    "build/lp/src/rtl/xbf_part.sv",
    "build/lp/src/rtl/xbf_part_broadcast.sv",
    "build/lp/src/rtl/xbf_part_dump.sv",
    "build/lp/src/rtl/xbf_part_input.sv",
    "build/lp/src/rtl/xbf_part_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xbf_tb",
    "files": [
      "build/lp/src/rtl/xbf_bank.sv",
      "build/lp/src/rtl/xbf_bank_ram.sv",
      "build/lp/src/rtl/xbf_dump.sv",
      "build/lp/src/rtl/xbf_fifo.sv",
      "build/lp/src/rtl/xbf_merger.sv",
      "build/lp/src/tb/models/xbf_metal_tie.sv",
      "build/lp/src/rtl/xbf_regs.sv",
      "build/lp/src/rtl/xbf_reset.sv",
      "build/lp/src/rtl/xbf_reset_sync.sv",
      "build/lp/src/rtl/xbf_skid.sv",
      "build/lp/src/rtl/xbf_slot_fifo.sv",
      "build/lp/src/rtl/xbf_slice.sv",
      "build/lp/src/rtl/xbf_sync.sv",
      "build/lp/src/rtl/xbf_top.sv",
      "build/lp/src/rtl/xbf_updater.sv",
      "build/lp/src/rtl/xbf_weight_ram.sv",
      "build/lp/src/rtl/xbf_weights.sv",
      "build/lp/src/rtl/xbf_west.sv",
      "build/lp/src/model/xbf_model_pkg.sv",
      "build/lp/src/tb/xbf_tb.sv"
    ],
    "inc": [
      "build/lp/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "model": "build/lp/src/model/xbf_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/xbf_part_100_lp/settings.tcl",
    "sdc": [
      "constraints/xbf_part_100.func.sdc"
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

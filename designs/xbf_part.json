{
  "top": "xbf_part",
  "files": [
    "rtl/xbf_clock_gate.sv",
    "rtl/xbf_beam_output.sv",
    "rtl/xbf_beam_products.sv",
    "rtl/xbf_beam_tree.sv",
    "rtl/xbf_mac.sv",
    "rtl/xbf_part.sv",
    "rtl/xbf_part_broadcast.sv",
    "rtl/xbf_part_dump.sv",
    "rtl/xbf_part_input.sv",
    "rtl/xbf_part_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "rtl/xbf_bank.sv",
      "rtl/xbf_bank_ram.sv",
      "rtl/xbf_dump.sv",
      "rtl/xbf_fifo.sv",
      "rtl/xbf_merger.sv",
      "tb/models/xbf_metal_tie.sv",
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
      "rtl/xbf_west.sv",
      "model/xbf_model_pkg.sv",
      "tb/xbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/xbf_part/setup.tcl",
    "sdc": [
      "constraints/xbf_part.func.sdc"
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

{
  "top": "tambour_pmd",
  "files": [
    "rtl/tambour_pmd_pkg.sv",
    "rtl/tambour_bank_pair.sv",
    "rtl/tambour_clock_gate.sv",
    "rtl/tambour_combiner.sv",
    "rtl/tambour_compressor.sv",
    "rtl/tambour_core_link.sv",
    "rtl/tambour_demapper.sv",
    "rtl/tambour_descrambler.sv",
    "rtl/tambour_input.sv",
    "rtl/tambour_multiplier.sv",
    "rtl/tambour_packer.sv",
    "rtl/tambour_pmd.sv",
    "rtl/tambour_pointers.sv",
    "rtl/tambour_read_path.sv",
    "rtl/tambour_reciprocal_table.sv",
    "rtl/tambour_regring.sv",
    "rtl/tambour_reset_sync.sv",
    "rtl/tambour_ring_node.sv",
    "rtl/tambour_sequencer.sv",
    "rtl/tambour_skid_buffer.sv",
    "rtl/tambour_softbuf.sv",
    "rtl/tambour_squarer.sv",
    "rtl/tambour_sram.sv",
    "rtl/tambour_sync.sv",
    "rtl/tambour_write_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tambour_pmd_tb",
    "files": [
      "model/tambour_pmd_model_pkg.sv",
      "tb/tambour_pmd_tb_pkg.sv",
      "tb/tambour_pmd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=rs_patterns",
      "+test=backpressure",
      "+test=bank_conflict",
      "+test=extremes",
      "+test=isolated",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=enable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tambour_pmd_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 36.211, Physical channels and modulation"
    ]
  }
}

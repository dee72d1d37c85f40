{
  "top": "spb",
  "files": [
    "rtl/spb_pkg.sv",
    "rtl/spb_part_pkg.sv",
    "rtl/spb_icg.sv",
    "rtl/spb_sram_256x64.sv",
    "rtl/spb_round_robin.sv",
    "rtl/spb_entry_store.sv",
    "rtl/spb_op_queue.sv",
    "rtl/spb_collector.sv",
    "rtl/spb_collector_order.sv",
    "rtl/spb_bank_arbiter.sv",
    "rtl/spb_bank.sv",
    "rtl/spb_dispatch.sv",
    "rtl/spb_fma_unpack.sv",
    "rtl/spb_fma_csa_tree.sv",
    "rtl/spb_fma_multiplier.sv",
    "rtl/spb_fma_align.sv",
    "rtl/spb_fma_adder.sv",
    "rtl/spb_fma_lzc.sv",
    "rtl/spb_fma.sv",
    "rtl/spb_writeback_fma.sv",
    "rtl/spb_writeback_shuffle.sv",
    "rtl/spb_part_shuffle.sv",
    "rtl/spb_lsu.sv",
    "rtl/spb_release_queue.sv",
    "rtl/spb_part.sv",
    "rtl/spb_sync.sv",
    "rtl/spb_reset.sv",
    "rtl/spb_clkdiv.sv",
    "rtl/spb_ingress.sv",
    "rtl/spb_const_banks.sv",
    "rtl/spb_shuffle_select.sv",
    "rtl/spb_shuffle_staging.sv",
    "rtl/spb_shuffle_crossbar.sv",
    "rtl/spb_shuffle_modes.sv",
    "rtl/spb_shuffle.sv",
    "rtl/spb_release.sv",
    "rtl/spb_status.sv",
    "rtl/spb_axi.sv",
    "rtl/spb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "spb_tb",
    "files": [
      "tb/spb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fma",
      "+test=shuffle",
      "+test=ldst",
      "+test=const",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=workload",
      "+test=drift",
      "+test=linkloss",
      "+test=power_up"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spb_model.py",
  "macros": [
    "fakeram_256x64",
    "spb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spb/setup.tcl",
    "sdc": [
      "constraints/spb_func.sdc"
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

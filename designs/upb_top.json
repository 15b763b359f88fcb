{
  "top": "upb_top",
  "files": [
    "rtl/upb_pkg.sv",
    "rtl/upb_clock_gate.sv",
    "rtl/upb_prefix_carry.sv",
    "rtl/upb_prefix_adder.sv",
    "rtl/upb_leading_zeros.sv",
    "rtl/upb_booth_encoder.sv",
    "rtl/upb_compressor_3to2.sv",
    "rtl/upb_compressor_4to2.sv",
    "rtl/upb_fmul.sv",
    "rtl/upb_fadd.sv",
    "rtl/upb_fiter.sv",
    "rtl/upb_lsu.sv",
    "rtl/upb_regfile.sv",
    "rtl/upb_seq_rom.sv",
    "rtl/upb_seq.sv",
    "rtl/upb_tile.sv",
    "rtl/upb_sram_256x64.sv",
    "rtl/upb_sram_256x128.sv",
    "rtl/upb_sync.sv",
    "rtl/upb_reset_sync.sv",
    "rtl/upb_fifo.sv",
    "rtl/upb_stream_credit.sv",
    "rtl/upb_round_robin.sv",
    "rtl/upb_xbar_queue.sv",
    "rtl/upb_xbar.sv",
    "rtl/upb_node_store.sv",
    "rtl/upb_particle_buffer.sv",
    "rtl/upb_node_table.sv",
    "rtl/upb_ingress.sv",
    "rtl/upb_scoreboard.sv",
    "rtl/upb_leaf_queue.sv",
    "rtl/upb_dispatcher.sv",
    "rtl/upb_packer.sv",
    "rtl/upb_cfg_regs.sv",
    "rtl/upb_core_csr.sv",
    "rtl/upb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upb_top_tb",
    "files": [
      "tb/upb_model_pkg.sv",
      "tb/upb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=protocol",
      "+test=stall",
      "+test=regs",
      "+test=errors",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=late_enable,mask_resume",
      "+test=workload",
      "+test=special"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/upb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "upb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/upb_top/config.mk",
    "sdc": [
      "constraints/upb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "node_interval_x_tiles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

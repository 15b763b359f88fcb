{
  "top": "upb_tile",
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
    "rtl/upb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "upb_tile_tb",
    "files": [
      "tb/upb_model_pkg.sv",
      "tb/upb_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=random +seed=6",
      "+test=delays +seed=3",
      "+test=delays +seed=7",
      "+test=reset +seed=4",
      "+test=reset +seed=8",
      "+test=special +seed=5",
      "+test=wide +seed=9",
      "+test=congested +seed=10",
      "+test=collide +seed=11",
      "+test=adjacent +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/upb_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/upb_tile/config.mk",
    "sdc": [
      "constraints/upb_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

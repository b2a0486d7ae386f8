{
  "top": "attn_tile",
  "files": [
    "rtl/attn_clock_gate.v",
    "rtl/generated/attn_exp_table.v",
    "rtl/generated/attn_ln_recip_table.v",
    "rtl/generated/attn_ln_table.v",
    "rtl/attn_fp_add.v",
    "rtl/attn_fp_mul.v",
    "rtl/attn_bf16_mul.v",
    "rtl/attn_bf16_round.v",
    "rtl/attn_scale8.v",
    "rtl/attn_dot.v",
    "rtl/attn_row_register.v",
    "rtl/attn_exp.v",
    "rtl/attn_ln.v",
    "rtl/attn_stats.v",
    "rtl/attn_grad.v",
    "rtl/attn_scalar.v",
    "rtl/attn_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_tile_tb",
    "files": [
      "tb/attn_tile_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=rows",
      "+test=special",
      "+test=gaps +seed=3",
      "+test=reset +seed=5",
      "+test=tight",
      "+test=logs +seed=6",
      "+test=values +seed=7",
      "+test=rounding +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_tile.mk",
    "sdc": [
      "constraints/attn_tile.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "attn_tile",
  "files": [
    "build/grade_900/src/rtl/attn_clock_gate.v",
    "build/grade_900/src/rtl/generated/attn_exp_table.v",
    "build/grade_900/src/rtl/generated/attn_ln_recip_table.v",
    "build/grade_900/src/rtl/generated/attn_ln_table.v",
    "build/grade_900/src/rtl/attn_fp_add.v",
    "build/grade_900/src/rtl/attn_fp_mul.v",
    "build/grade_900/src/rtl/attn_bf16_mul.v",
    "build/grade_900/src/rtl/attn_bf16_round.v",
    "build/grade_900/src/rtl/attn_scale8.v",
    "build/grade_900/src/rtl/attn_dot.v",
    "build/grade_900/src/rtl/attn_row_register.v",
    "build/grade_900/src/rtl/attn_exp.v",
    "build/grade_900/src/rtl/attn_ln.v",
    "build/grade_900/src/rtl/attn_stats.v",
    "build/grade_900/src/rtl/attn_grad.v",
    "build/grade_900/src/rtl/attn_scalar.v",
    "build/grade_900/src/rtl/attn_tile.v"
  ],
  "inc": [
    "build/grade_900/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/grade_900/src/rtl"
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
    "config": "flow/attn_900_spares.mk",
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

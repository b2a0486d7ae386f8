{
  "top": "attn_top",
  "files": [
    "build/spares_900/src/rtl/attn_clock_gate.v",
    "build/spares_900/src/rtl/attn_sync.v",
    "build/spares_900/src/rtl/attn_reset_sync.v",
    "build/spares_900/src/rtl/generated/attn_exp_table.v",
    "build/spares_900/src/rtl/generated/attn_ln_recip_table.v",
    "build/spares_900/src/rtl/generated/attn_ln_table.v",
    "build/spares_900/src/rtl/attn_fp_add.v",
    "build/spares_900/src/rtl/attn_fp_mul.v",
    "build/spares_900/src/rtl/attn_bf16_mul.v",
    "build/spares_900/src/rtl/attn_bf16_round.v",
    "build/spares_900/src/rtl/attn_scale8.v",
    "build/spares_900/src/rtl/attn_dot.v",
    "build/spares_900/src/rtl/attn_row_register.v",
    "build/spares_900/src/rtl/attn_exp.v",
    "build/spares_900/src/rtl/attn_ln.v",
    "build/spares_900/src/rtl/attn_stats.v",
    "build/spares_900/src/rtl/attn_grad.v",
    "build/spares_900/src/rtl/attn_scalar.v",
    "build/spares_900/src/rtl/attn_tile.v",
    "build/spares_900/src/rtl/attn_reset_ctrl.v",
    "build/spares_900/src/rtl/attn_apb_regs.v",
    "build/spares_900/src/rtl/attn_sequencer.v",
    "build/spares_900/src/rtl/attn_load_path.v",
    "build/spares_900/src/rtl/attn_sram_port.v",
    "build/spares_900/src/rtl/attn_sram.v",
    "build/spares_900/src/rtl/attn_bus_stage.v",
    "build/spares_900/src/rtl/attn_broadcast.v",
    "build/spares_900/src/rtl/attn_collector.v",
    "build/spares_900/src/rtl/attn_writeback.v",
    "build/spares_900/src/rtl/attn_top.v"
  ],
  "inc": [
    "build/spares_900/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_top_tb",
    "files": [
      "build/spares_900/src/tb/attn_top_tb.sv"
    ],
    "inc": [
      "build/spares_900/src/tb",
      "build/spares_900/src/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=throttle +seed=3",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=writeback +seed=6",
      "+test=special",
      "+test=framing +seed=7",
      "+test=registers",
      "+test=start_reset +seed=8",
      "+test=load_realign +seed=9",
      "+test=apb_reset_done +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_900_spares.mk",
    "sdc": [
      "constraints/attn_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "attn_top",
  "files": [
    "rtl/attn_clock_gate.v",
    "rtl/attn_sync.v",
    "rtl/attn_reset_sync.v",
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
    "rtl/attn_tile.v",
    "rtl/attn_reset_ctrl.v",
    "rtl/attn_apb_regs.v",
    "rtl/attn_sequencer.v",
    "rtl/attn_load_path.v",
    "rtl/attn_sram_port.v",
    "rtl/attn_sram.v",
    "rtl/attn_bus_stage.v",
    "rtl/attn_broadcast.v",
    "rtl/attn_collector.v",
    "rtl/attn_writeback.v",
    "rtl/attn_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "tb/attn_top_tb.sv"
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
    "config": "flow/attn_top.mk",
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

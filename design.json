{
  "top": "shehnai_desc",
  "files": [
    "rtl/clock_gate.v",
    "rtl/rsqrt_seed.v",
    "rtl/pair_product.v",
    "rtl/pair_sum.v",
    "rtl/pair_unit.v",
    "rtl/mac_lane.v",
    "rtl/mac_array.v",
    "rtl/tanh_unit.v",
    "rtl/acc_file.v",
    "rtl/sched_tile_rom.v",
    "rtl/tile_ctrl.v",
    "rtl/tile_out.v",
    "rtl/desc_tile.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reg_port.v",
    "rtl/weight_store.v",
    "rtl/sched_weight_rom.v",
    "rtl/sequencer.v",
    "rtl/bcast.v",
    "rtl/skid_buffer.v",
    "rtl/load_dist.v",
    "rtl/out_queue.v",
    "rtl/result_or2.v",
    "rtl/result_or3.v",
    "rtl/channel_stage.v",
    "rtl/result_merge.v",
    "rtl/shehnai_desc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shehnai_desc_tb",
    "files": [
      "tb/shehnai_desc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=slowfit",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +reg_phase_ps=2700",
      "+test=regport +reg_phase_ps=700",
      "+test=reset_core +reg_phase_ps=3300",
      "+test=reset_reg +reg_phase_ps=200",
      "+test=reset_both +seed=3 +reg_phase_ps=1900",
      "+test=edges",
      "+test=single",
      "+test=force_hold",
      "+test=status_edge,rdata_reset +reg_phase_ps=1100"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shehnai_model.py",
  "macros": [
    "desc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shehnai_desc/config.mk",
    "sdc": [
      "flow/sdc/shehnai_desc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

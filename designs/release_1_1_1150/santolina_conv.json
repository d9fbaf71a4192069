{
  "top": "santolina_conv",
  "files": [
    "build/sources_1_1/rtl/santolina_pkg.sv",
    "build/sources_1_1/rtl/common/clock_gate.sv",
    "build/sources_1_1/rtl/common/sync_2ff.sv",
    "build/sources_1_1/rtl/common/event_crossing.sv",
    "build/sources_1_1/rtl/common/reset_sync.sv",
    "build/sources_1_1/rtl/tile/accumulator_banks.sv",
    "build/sources_1_1/rtl/tile/adder_trees.sv",
    "build/sources_1_1/rtl/tile/conv_tile.sv",
    "build/sources_1_1/rtl/tile/multiplier_array.sv",
    "build/sources_1_1/rtl/tile/output_buffer.sv",
    "build/sources_1_1/rtl/tile/requantizer.sv",
    "build/sources_1_1/rtl/tile/residue_mod7.sv",
    "build/sources_1_1/rtl/tile/ring_register.sv",
    "build/sources_1_1/rtl/tile/slot_sum.sv",
    "build/sources_1_1/rtl/tile/tile_control.sv",
    "build/sources_1_1/rtl/tile/tile_parameters.sv",
    "build/sources_1_1/rtl/tile/tile_ring_node.sv",
    "build/sources_1_1/rtl/tile/weight_buffer.sv",
    "build/sources_1_1/rtl/top/apply_control.sv",
    "build/sources_1_1/rtl/top/checksum_lane.sv",
    "build/sources_1_1/rtl/top/commit_control.sv",
    "build/sources_1_1/rtl/top/dist_group.sv",
    "build/sources_1_1/rtl/top/event_counter.sv",
    "build/sources_1_1/rtl/top/gated_register.sv",
    "build/sources_1_1/rtl/top/input_fifo.sv",
    "build/sources_1_1/rtl/top/output_collector.sv",
    "build/sources_1_1/rtl/top/reset_stages.sv",
    "build/sources_1_1/rtl/top/santolina_conv.sv",
    "build/sources_1_1/rtl/top/sequencer.sv",
    "build/sources_1_1/rtl/top/spine_group.sv",
    "build/sources_1_1/rtl/top/top_ring_node.sv",
    "build/sources_1_1/rtl/top/verdict_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "santolina_conv_tb",
    "files": [
      "build/sources_1_1/model/santolina_model.sv",
      "build/sources_1_1/tb/santolina_stimulus.sv",
      "build/sources_1_1/tb/santolina_conv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=checksum",
      "+test=product",
      "+test=shift",
      "+test=zero_point",
      "+test=clamp",
      "+test=reject_busy",
      "+test=fault",
      "+test=layer",
      "+test=counters",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/sources_1_1/model/santolina_model.sv",
  "macros": [
    "conv_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/santolina_conv/config.mk",
    "sdc": [
      "constraints/santolina_conv_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

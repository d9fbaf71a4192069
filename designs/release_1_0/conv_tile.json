{
  "top": "conv_tile",
  "files": [
    "build/release_1_0/rtl/santolina_pkg.sv",
    "build/release_1_0/rtl/common/clock_gate.sv",
    "build/release_1_0/rtl/common/sync_2ff.sv",
    "build/release_1_0/rtl/common/event_crossing.sv",
    "build/release_1_0/rtl/tile/accumulator_banks.sv",
    "build/release_1_0/rtl/tile/adder_trees.sv",
    "build/release_1_0/rtl/tile/conv_tile.sv",
    "build/release_1_0/rtl/tile/multiplier_array.sv",
    "build/release_1_0/rtl/tile/output_buffer.sv",
    "build/release_1_0/rtl/tile/requantizer.sv",
    "build/release_1_0/rtl/tile/residue_mod7.sv",
    "build/release_1_0/rtl/tile/ring_register.sv",
    "build/release_1_0/rtl/tile/slot_sum.sv",
    "build/release_1_0/rtl/tile/tile_control.sv",
    "build/release_1_0/rtl/tile/tile_parameters.sv",
    "build/release_1_0/rtl/tile/tile_ring_node.sv",
    "build/release_1_0/rtl/tile/weight_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "santolina_conv_tb",
    "files": [
      "build/release_1_0/rtl/common/reset_sync.sv",
      "build/release_1_0/rtl/top/apply_control.sv",
      "build/release_1_0/rtl/top/checksum_lane.sv",
      "build/release_1_0/rtl/top/commit_control.sv",
      "build/release_1_0/rtl/top/dist_group.sv",
      "build/release_1_0/rtl/top/event_counter.sv",
      "build/release_1_0/rtl/top/gated_register.sv",
      "build/release_1_0/rtl/top/input_fifo.sv",
      "build/release_1_0/rtl/top/output_collector.sv",
      "build/release_1_0/rtl/top/reset_stages.sv",
      "build/release_1_0/rtl/top/santolina_conv.sv",
      "build/release_1_0/rtl/top/sequencer.sv",
      "build/release_1_0/rtl/top/spine_group.sv",
      "build/release_1_0/rtl/top/top_ring_node.sv",
      "build/release_1_0/rtl/top/verdict_unit.sv",
      "build/release_1_0/model/santolina_model.sv",
      "build/release_1_0/tb/santolina_stimulus.sv",
      "build/release_1_0/tb/santolina_conv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=params",
      "+test=checksum",
      "+test=residue",
      "+test=reject_busy",
      "+test=fault",
      "+test=layer",
      "+test=counters",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_0/model/santolina_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/conv_tile/config.mk",
    "sdc": [
      "constraints/conv_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

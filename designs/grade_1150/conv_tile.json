{
  "top": "conv_tile",
  "files": [
    "rtl/santolina_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/event_crossing.sv",
    "rtl/tile/accumulator_banks.sv",
    "rtl/tile/adder_trees.sv",
    "rtl/tile/conv_tile.sv",
    "rtl/tile/multiplier_array.sv",
    "rtl/tile/output_buffer.sv",
    "rtl/tile/requantizer.sv",
    "rtl/tile/residue_mod7.sv",
    "rtl/tile/ring_register.sv",
    "rtl/tile/slot_sum.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/tile_parameters.sv",
    "rtl/tile/tile_ring_node.sv",
    "rtl/tile/weight_buffer.sv"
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
      "rtl/common/reset_sync.sv",
      "rtl/top/apply_control.sv",
      "rtl/top/checksum_lane.sv",
      "rtl/top/commit_control.sv",
      "rtl/top/dist_group.sv",
      "rtl/top/event_counter.sv",
      "rtl/top/gated_register.sv",
      "rtl/top/input_fifo.sv",
      "rtl/top/output_collector.sv",
      "rtl/top/reset_stages.sv",
      "rtl/top/santolina_conv.sv",
      "rtl/top/sequencer.sv",
      "rtl/top/spine_group.sv",
      "rtl/top/top_ring_node.sv",
      "rtl/top/verdict_unit.sv",
      "model/santolina_model.sv",
      "tb/santolina_stimulus.sv",
      "tb/santolina_conv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "model": "model/santolina_model.sv",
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

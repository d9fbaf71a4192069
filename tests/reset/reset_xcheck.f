rtl/santolina_pkg.sv
rtl/common/clock_gate.sv
rtl/common/event_crossing.sv
rtl/common/reset_sync.sv
rtl/common/sync_2ff.sv
rtl/tile/accumulator_banks.sv
rtl/tile/adder_trees.sv
rtl/tile/conv_tile.sv
rtl/tile/multiplier_array.sv
rtl/tile/output_buffer.sv
rtl/tile/requantizer.sv
rtl/tile/residue_mod7.sv
rtl/tile/ring_register.sv
rtl/tile/slot_sum.sv
rtl/tile/tile_control.sv
rtl/tile/tile_parameters.sv
rtl/tile/tile_ring_node.sv
rtl/tile/weight_buffer.sv
rtl/top/apply_control.sv
rtl/top/checksum_lane.sv
rtl/top/commit_control.sv
rtl/top/dist_group.sv
rtl/top/event_counter.sv
rtl/top/gated_register.sv
rtl/top/input_fifo.sv
rtl/top/output_collector.sv
rtl/top/reset_stages.sv
rtl/top/santolina_conv.sv
rtl/top/sequencer.sv
rtl/top/spine_group.sv
rtl/top/top_ring_node.sv
rtl/top/verdict_unit.sv
tb/cells/asap7_cells.sv
tests/reset/reset_xcheck_tb.sv

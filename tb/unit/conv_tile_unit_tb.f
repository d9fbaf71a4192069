rtl/santolina_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/common/event_crossing.sv
tb/cells/asap7_cells.sv
rtl/tile/tile_control.sv
rtl/tile/weight_buffer.sv
rtl/tile/multiplier_array.sv
rtl/tile/adder_trees.sv
rtl/tile/accumulator_banks.sv
rtl/tile/slot_sum.sv
rtl/tile/residue_mod7.sv
rtl/tile/requantizer.sv
rtl/tile/output_buffer.sv
rtl/tile/ring_register.sv
rtl/tile/tile_parameters.sv
rtl/tile/tile_ring_node.sv
rtl/tile/conv_tile.sv
tb/unit/conv_tile_unit_tb.sv

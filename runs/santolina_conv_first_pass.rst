First full pass of the top level
================================

The top was taken from the new RTL (160 scan chains) through synthesis, placement, scan, the clock trees, routing and the GDS merge with the routed tile, and the whole sign-off was run once on the result (``signoff run signoff/santolina_conv.toml -j 4``).

Clock tree
----------

Built in one pass, the tree of ``clk`` placed every clock gate as a sink and then built a tree of three or four more levels behind it. The wide gated registers (the distribution's activation and weight stages, the weight buffer, the checksum lane's columns) came up to 250 ps after the rest, and after repair hold still failed at both corners. The trees behind the gates are now built first and the main trees after them, so each gate is balanced by the latency of its own tree. Gates whose registers spread along both notch arms drove trees of long wires that came 120 ps late at the fast corner only, so each such gate is copied for every 50 um group of its registers (247 copies of 55 gates).

Global route
------------

The router's repair at global route also buffers nets against crosstalk, which no limit asks for. Over the tiles it put in 128,441 buffers, and detailed placement then failed (DPL-0036, 477,531 sites short). Those cures are turned off in ``tools/top_route.tcl``, after which the repair added 275 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Hold TNS fast (ns)
     - Overflow
     - DRC
     - Own cells, area (um2)
   * - one-pass tree
     - tree
     - 0.2 / 214.9
     - -171.4 / -115.7
     - -44.9
     - not run
     - not run
     - 34,359, 5,618 (placed)
   * - two-pass tree, crosstalk cures on
     - global route, failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - two-pass tree with gate copies
     - GDS
     - 8.4 / 210.3 (global route)
     - 22.4 / 8.0 (global route)
     - 0.0
     - 1 gcell edge
     - 4,807
     - 46,112, 6,644.5 (final)

After the tree the two-pass run read 26.1 and 205.2 ps of setup and 17.9 and 10.0 ps of hold at the slow and fast corners. Register clock arrivals at the slow corner lie between 489 and 554 ps (mean 518), and the 790 registers on port paths within 24.6 ps of the mean at the slow corner and 28.4 ps at the fast one, on placement estimates.

Detailed route
--------------

The router ended after 7 minutes with 4,807 violations, most of them shorts on M6 and M7, V6 cut spacing and end-of-line keep-out, in two spots where a group's inner channel meets an arm (x 80 to 100 um and 280 to 300 um, y 160 to 200 um)::

    84 at ( 96.48 178.42 ) - ( 97.85 180.13 ): more nets than tracks
    83 at ( 292.32 178.10 ) - ( 293.74 179.93 ): more nets than tracks

The inputs of the second tile of each group cross the first tile on M6 and M7 and drop to M4 and M5 in the 10 um channel, so every beat bit for that tile comes down through the channel's mouth. The extraction of the final report refuses the shorted layout (RCX-0577), so the flow's final timing and the views were not written.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, crossings, grid, parasitics, corners, coverage, power, macros, clocks, exceptions, constrained, sdc, bench, gatesim
     - pass
   * - slack
     - every functional item passes; shift hold misses by 80 ps at ``scan_in[149]``
   * - electrical
     - 36 pins over the slew limit (worst 0.533 ns), 160 scan ports without a buffer
   * - structure, equiv
     - ``scan_out[144]`` has two drivers, ``u_tile_9/tile_id[1]`` differs
   * - lvs, routing
     - 288 shorts, 40 of 44 rule items
   * - ir
     - 2.18% on VDD, 2.26% on VSS, against 2%
   * - rtl
     - 2,599 registers and 85 tile inputs differ

The drivers on ``scan_out[144]`` come from the stitching: the tie that held the port also holds ``u_tile_9/tile_id[1]``, so its net stayed, under the port's name, and the DEF reader joins it to the port. The stitch now renames such a net. Some lines of the report::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[144]
    fail hold/shift/SS: -0.079586 ns (at least 0), scan_in[149] to u_dist_group1.g_stage[2].u_act_data.q[48]$_DFF_P_/SI
    fail drop/VDD: 2.1843 % (at most 2), 15.3 mV at rebuffer34781 (289.629, 180.63)

Open
----

The channel mouths need more room before the route can be clean: wider inner channels, or the far tile's inputs taken round the group's outer edge. The top's 15 chains on ``clk`` hold 513 to 520 flops against the limit of 500, since 7,793 flops need 16. Hold in shift mode is not repaired by the flow. The views (``top-views-final``), the drc, levels and mutants results and a rerun with the renamed tie net are not part of this pass.

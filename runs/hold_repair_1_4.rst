Hold repair of release 1.4
==========================

Release 1.3 signed off its 1.06 GHz grade but left its 1.15 GHz grade open on the tile's power, a slew miss on the top's ``test_mode`` net and the top's power, and its tops still carried 6,139 and 7,917 hold cells. Release 1.4 lays out both grades again from release 1.3's RTL, outlines, pins and chains, with the flow's hold and electrical repair changed at their causes. The causes and fixes are in the specification (Hold recovery); this record gives the runs.

Traced paths
------------

``make hold-trace`` and ``make hold-trace-tile`` on release 1.3's layouts (run ``hold-trace-1.3``, working tree between afa969c and 76fa5a6) took 16 padded endpoints of every class. The rerun global-route stage of the 1.06 GHz top inserted 3,870 hold cells, as the flow had. One traced path, the tile output ``u_tile_1/sum_data[16]`` into ``u_spine_group0.g_tile[1].sum_data[1][16]`` at the fast corner:

.. list-table::
   :header-rows: 1

   * - View
     - Capture clock (ps)
     - Tile pin clock (ps)
     - Tile arc (ps)
     - Hold cells
     - Slack (ps)
   * - global route, before the repair
     - 435.9
     - 179.1
     - 186.3
     - 0
     - +10.3
   * - global route, after the repair
     - 435.9
     - 179.1
     - 186.3
     - 4 (61.6 ps)
     - +66.3
   * - sign-off, extracted
     - 354.7
     - 134.4
     - 183.3
     - 4 (61.7 ps)
     - +83.8

The path met the 12 ps margin but for 1.7 ps, took four hold cells, and reads +22.2 ps without them at sign-off (the data wire reads 66.7 ps there against 79.9 ps at global route). The medians of every class are in the specification. In short, at the fast corner the estimate at global route put the capturing registers 76 to 89 ps late and the launching clock pins and port references 37 to 73 ps late, so slack without hold cells read 10 to 35 ps worse than at sign-off; the repair then padded the ends that missed to +30 to +93 ps in its own view. Two reruns of the same stage isolate the causes (1.06 GHz top):

.. list-table::
   :header-rows: 1

   * - Rerun of release 1.3's global route
     - Ends under the margin
     - Hold cells inserted
     - Tile outputs / input ports after the repair, fast corner (ps)
   * - as the flow ran
     - 1,085
     - 3,870
     - +84.7 / +30.6
   * - estimates from the extraction rules
     - 87
     - 1,385
     - +70.2 / +30.2
   * - padding only the ends that miss the margin, platform estimates
     - 1,085
     - 1,412
     - +23.1 / +17.4
   * - both
     - 87
     - 70
     - +24.8 / +16.6

At 1.15 GHz the same two changes took the rerun from 4,975 hold cells to 113. With the calibrated estimate, the clock arrivals agree with sign-off within 2 ps and the slack without hold cells within 5 ps at the fast corner; the tile's arcs agree within 3.8 ps on every traced path at the fast corner. The 1.15 GHz tile's input ports read +8.2 ps before its repair and +22.2 ps after it (17.8 ps of hold cells), where sign-off reads +7.6 ps without them.

The 1.15 GHz tile's tree (run ``tree-1150``, on release 1.3's placed database): all 70 extra buffers on the core clock sit on the root, 110 against release 1.2's 43. Rebuilding the tree alone reproduced 448 buffers, and 448 again with ``-max_skew 62`` or no useful skew; moving the gates to the centroid of their registers gave 398 (50 on the root), and the same move shifted by 0.54 um gave 413 and 437.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile (1.06 / 1.15 GHz)
     - Top (1.06 / 1.15 GHz)
   * - ``hold-d1``
     - electrical repair with case analysis lifted, estimates from the extraction rules and padding of missed ends only, at both levels; top margins 60 ps setup, 12 ps hold
     - 95 / 76 hold cells; sign-off +7.5 / +11.3 ps setup, 4.254 / 4.591 mW
     - 2,401 / 1,287 hold cells; sign-off hold +5.4 / +4.3 ps; at 1.06 GHz a slew miss of 735 ps below ``u_checksum_lane.u_total.u_gate.u_icg_copy_2``, an ICGx1 driving four large inverters (59 fF against 46 fF)
   * - ``hold-d2``
     - tiles as ``hold-d1`` with 15 ps of setup margin
     - flow +14.6 / +25.6 ps setup, but hold +6.0 / +8.7 ps: the margin kept the repair at global route from padding accumulator ends; not taken to the top
     - 
   * - ``hold-d3``
     - tiles on their own estimates with padding of missed ends only, the 1.15 GHz tile's gates at their centroid (398 tree buffers); tops with stronger gates where overloaded, margins 70 / 45 ps setup and 18 ps hold
     - 55 / 121 hold cells; sign-off +16.2 / +22.7 ps setup, +7.7 / +3.5 ps hold, 4.372 / 4.597 mW
     - 1,662 / 3,146 hold cells; sign-off +128.3 / +65.8 ps setup, +11.6 / +2.2 ps hold; at 1.06 GHz a rebuilt cone tied ``wgt_valid`` to a gate beside its buffer (port buffers)
   * - ``hold-d5``
     - as ``hold-d3`` with hold repaired again on the extracted wires after routing, 14 ps top hold margin, port buffers mended at global route
     - 58 / 122 hold cells; sign-off +22.7 / +9.1 ps at 1.15 GHz
     - about 2,670 / 2,390 hold cells; sign-off +94.6 / +51.8 ps setup, +4.8 / +8.7 ps hold, the worst at the weight ports
   * - ``hold-d6``
     - the 1.06 GHz tile on calibrated estimates with 18 ps of setup margin and the routed repair
     - 66 hold cells; sign-off +16.6 ps setup, +9.2 ps hold, 4.333 mW
     - 
   * - ``hold-d7``
     - tops with the constraints read again on the extracted wires before the routed repair and in the final report
     - 
     - sign-off +61.0 / +53.5 ps setup, +10.7 / +8.6 ps hold; at 1.06 GHz the output-ready port into the collector, with hold cells on it, set setup
   * - ``final-1.4``
     - ``make r14-views``: ``hold-d6``'s 1.06 GHz tile, ``hold-d5``'s 1.15 GHz tile, tops with setup margins 92 and 45 ps and routed hold margins 16 and 18 ps
     - DEF equal to ``hold-d6`` and ``hold-d5``; 66 / 122 hold cells
     - 1,746 / 2,599 hold cells; flow +98.3 / +49.0 ps setup, +16.1 / +8.5 ps hold

``hold-d4`` (a tile hold margin of 14 ps) was stopped for ``hold-d5``. The top's 1.15 GHz hold stayed at +8.5 to +8.7 ps at sign-off in three layouts: its worst ends are the weight ports into ``u_wgt_fifo.g_entry[0]``, which the routed repair read at +15 ps or more. The repair and the final report choose the port's reference register on the mean arrival of both corners together, sign-off on that of the fast corner alone, and the two differ by about 7 ps there.

Hold cells
----------

Counted by ``make hold-cells`` (release 1.3 from ``checks-1.3``, release 1.4 on ``final-1.4``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Scan links
     - Input ports
     - Functional
     - Total
   * - tile, release 1.3 at 1.06 GHz
     - 59
     - 37
     - 51
     - 147
   * - tile, release 1.4 at 1.06 GHz
     - 30
     - 36
     - 0
     - 66
   * - tile, release 1.3 at 1.15 GHz
     - 77
     - 281
     - 80
     - 438
   * - tile, release 1.4 at 1.15 GHz
     - 35
     - 65
     - 22
     - 122
   * - top, release 1.3 at 1.06 GHz
     - 578
     - 1,526
     - 4,035
     - 6,139
   * - top, release 1.4 at 1.06 GHz
     - 493
     - 930
     - 323
     - 1,746
   * - top, release 1.3 at 1.15 GHz
     - 613
     - 1,556
     - 5,748
     - 7,917
   * - top, release 1.4 at 1.15 GHz
     - 517
     - 1,065
     - 1,017
     - 2,599

The tops' hold cells fell by 72% and 67%, within the goals of 3,069 and 3,958. The tiles' fell by 55% and 72%.

.. image:: ../doc/pictures/santolina_conv_1_3_hold_cells.png
   :width: 280
   :alt: release 1.3's routed top at 1.06 GHz with its 6,139 hold cells marked, dense along the spine and at the weight and activation ports

.. image:: ../doc/pictures/santolina_conv_1_4_hold_cells.png
   :width: 280
   :alt: release 1.4's routed top at 1.06 GHz with its 1,746 hold cells marked

.. image:: ../doc/pictures/santolina_conv_1_3_1150_hold_cells.png
   :width: 280
   :alt: release 1.3's routed top at 1.15 GHz with its 7,917 hold cells marked

.. image:: ../doc/pictures/santolina_conv_1_4_1150_hold_cells.png
   :width: 280
   :alt: release 1.4's routed top at 1.15 GHz with its 2,599 hold cells marked

Worst paths
-----------

At sign-off (``record-1.4``), the 1.06 GHz tile's worst setup path is again the weight-buffer gate enable, ``wgt_valid`` into ``u_weights.g_buffer[1].u_gate.u_icg``, at +16.6 ps, and its worst hold a scan link in the accumulators, ``u_accumulators.g_slot[9].g_bank[2].acc_q[23]`` to ``acc_q[24]``, at +9.2 ps. The 1.15 GHz tile's worst setup path runs from ``u_requantizer.offset_sum_9[37]`` to ``sum_residue_10[0]`` at +22.7 ps, and its worst hold from ``scan_in[1]`` into ``u_weights.g_buffer[1].g_channel[3].g_input[2].weight_q[0]`` at +9.1 ps. The 1.06 GHz top's worst setup path runs from ``out_ready`` into the enable of ``u_collector.g_entry[1].u_entry.u_gate.u_icg_copy_1`` at +94.1 ps, and its worst hold is the ring link ``u_ring_node.ring_out_data[7]`` to ``ring_out_data[3]`` at +11.2 ps. The 1.15 GHz top's worst setup path runs from ``act_data[34]`` into ``u_act_fifo.g_entry[0]`` at +53.5 ps, and its worst hold from ``wgt_data[246]`` into ``u_wgt_fifo.g_entry[0]`` at +7.1 ps, the open goal of signoff/pending. The flow's own final report read that path at +8.5 ps, and its repair after routing at +15 ps or more.

Power
-----

Power on the workload at TT (sign-off, ``record-1.4``; release 1.3 in brackets), in mW. Internal, switching and leakage power add up to the total; clock power is the part of the first two drawn in the clock network.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Internal
     - Switching
     - Leakage
     - Total
   * - tile, 1.06 GHz
     - 0.838 (0.859)
     - 2.502 (2.532)
     - 1.806 (1.811)
     - 0.0245 (0.0287)
     - 4.333 (4.372)
   * - tile, 1.15 GHz
     - 0.878 (0.973)
     - 2.651 (2.750)
     - 1.923 (1.959)
     - 0.0232 (0.0287)
     - 4.597 (4.737)
   * - top's own cells, 1.06 GHz
     - 3.274
     - 6.879
     - 5.759
     - 0.0426
     - 12.68 (14.0)
   * - top's own cells, 1.15 GHz
     - 3.906
     - 7.785
     - 6.085
     - 0.0614
     - 13.93 (15.1)

The tops total 64.68 and 69.09 mW with twelve tiles each (66.50 and 71.91 in release 1.3). The 1.15 GHz tile's clock power fell with its root tree (398 buffers on the core clock against 448), and the tops' own cells by their hold cells (4,393 and 5,318 fewer).

Electrical repair
-----------------

With case analysis lifted, the flow's final report reads no slew, capacitance or fanout violation at either level of either grade (``6_electrical.rpt``; the largest fanout at the 1.15 GHz top is 46). On release 1.3's 1.15 GHz top the same report, seen to fail, lists the three pins of the ``test_mode`` net at up to 378 ps against 320 ps, which the flow's report with the constraints' case analysis did not show.

Not run or left open
--------------------

- The 1.15 GHz top's hold goal is open (signoff/pending). A hold repair whose port reference follows the fast corner alone was not tried.
- The hold trace was run on release 1.3's layouts, not again on release 1.4's; release 1.4's class counts come from ``make hold-cells``.
- ``hold-d2`` and ``hold-d4`` were not taken to sign-off, and the tops of ``hold-d1`` to ``hold-d7`` were timed at sign-off (slack and electrical) but not measured for power before ``record-1.4``, apart from ``hold-d5``'s 1.15 GHz top without its tiles.

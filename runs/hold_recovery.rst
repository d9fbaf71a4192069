Hold recovery of release 1.3
============================

Release 1.2 closed its 1.15 GHz tile with 2,285 hold cells and a hold margin of 8 ps, and release 1.1's tile held 2,404 at 10 ps. Release 1.3 lays out both grades again with the padding taken back at its causes, keeping release 1.1's RTL, outline, pins and pin order. The classes, causes and fixes are in the specification (Hold recovery); this record gives the runs.

Before
------

``make hold-cells`` on the routed layouts of releases 1.1 and 1.2 (run ``hold-count``, working tree before 3068676) counted the tile's hold cells as 1,612 and 1,206 on scan links, 787 and 1,060 at input ports and 5 and 19 on functional paths. Of release 1.1's 5,103 tile scan links, the 1,873 that stay inside one clock-gate branch took 3 hold cells and the 3,230 that join two branches took 1,609. On the tops of both releases every core input of every tile changes at least 214 ps after the tile's clock pin at the fast corner, about 69 ps after the tile's mean register arrival, and reaches the tiles with at least 96 ps of hold slack, so the tile's input padding was not needed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile hold cells (1.06 / 1.15 GHz)
     - Top hold cells
     - Top setup and hold at the flow's final report (ps)
   * - ``hold-a1``
     - tile and top chains by clock-gate branch, tile input hold budget of 5% of the period, tile hold margin 10 ps in both grades
     - 147 / 405
     - 7,020 / 6,304
     - +27.0 and +7.6 / +5.9 and +9.9
   * - ``hold-b1``
     - as ``hold-a1``, the top's chains in wedges as before, the tile's budget rounded down to 0.1 ps
     - 147 / 438
     - 5,774 / 7,107
     - +61.0 and +9.9 / +28.6 and +9.2
   * - ``hold-c1``
     - as ``hold-b1`` with the top's chains by branch, and 40 ps of setup margin kept by the top's repair
     - 147 / 438
     - 6,062 / 7,901
     - +68.3 and +9.4 / +29.6 and +10.8
   * - ``hold-c2``
     - 60 ps of setup margin at the top
     - 147 / 438
     - not counted
     - +84.0 and +7.9 / +59.3 and +9.2
   * - ``hold-c3``
     - 60 ps of setup margin and a 12 ps hold margin at the top; the release's layouts
     - 147 / 438
     - 6,139 / 7,917
     - +75.9 and +8.4 / +49.7 and +11.8

The tile's two fixes closed the tile in one attempt. The chains by branch cut the tile's cross-branch links from 3,230 to 248 and their hold cells from 1,609 to 46, and the input budget cut the input-port cells from 787 to 37 at 1.06 GHz. The 1.15 GHz tile kept 281 input-port cells, mostly on paths that read over 10 ps of slack once the cells were taken out, which the repair had added at the clock tree on placement estimates. From ``hold-b1`` on, the tile's budget is rounded down to 0.1 ps (43.4 ps in place of 43.475 ps at 1.15 GHz), which moved the 1.15 GHz tile from 405 to 438 hold cells.

At the top the chains by branch cut the scan-link cells from 1,862 and 2,108 to about 570 in every attempt, but the worst setup paths of ``hold-a1`` became the activation and weight ports into the input FIFOs, with 9 to 11 hold cells in series (``wgt_data[213]`` into ``u_wgt_fifo.g_entry[0]``, +5.9 ps at 1.15 GHz, where the extracted layout leaves the path +104.5 ps of hold slack). The repair at global route inserted about 4,000 hold cells in every attempt, and the top's functional and input-port classes moved by up to 2,500 cells between layouts that differed only in the order of the chains. ``hold-b1`` showed that setup came back with the old chain order, so the loss came from that repair, not from the chains themselves. ``hold-c1`` and ``hold-c2`` held the repair to a setup margin of 40 and 60 ps, which brought setup back above release 1.1 and 1.2 (the same paths, with fewer cells). The top's worst hold paths in ``hold-c2`` were scan links that routing took below the 10 ps margin, to +7.9 ps, and ``hold-c3`` raised the top's hold margin to 12 ps.

After
-----

.. list-table::
   :header-rows: 1

   * - Layout
     - Scan links
     - Input ports
     - Functional
     - Total
   * - tile, release 1.1
     - 1,612
     - 787
     - 5
     - 2,404
   * - tile, release 1.3 at 1.06 GHz
     - 59
     - 37
     - 51
     - 147
   * - tile, release 1.2 (1.15 GHz)
     - 1,206
     - 1,060
     - 19
     - 2,285
   * - tile, release 1.3 at 1.15 GHz
     - 77
     - 281
     - 80
     - 438
   * - top, release 1.1
     - 1,862
     - 1,434
     - 4,789
     - 8,085
   * - top, release 1.3 at 1.06 GHz
     - 578
     - 1,526
     - 4,035
     - 6,139
   * - top, release 1.2 (1.15 GHz)
     - 2,108
     - 879
     - 3,978
     - 6,965
   * - top, release 1.3 at 1.15 GHz
     - 613
     - 1,556
     - 5,748
     - 7,917

Functional counts of the tops include the output-port class (76 and 2 cells in release 1.3). The tile's hold cells fell by 94% and 81%, within the goal of at most 1,142. The top's scan-link cells fell by 69% and 71%, but its total at 1.15 GHz rose by 952, because the global-route repair padded more tile outputs into the spine; that class is left open.

.. image:: ../doc/pictures/conv_tile_1_1_hold_cells.png
   :width: 240
   :alt: release 1.1's routed tile with its 2,404 hold cells marked, densest in the weight-register columns and along the input edge

.. image:: ../doc/pictures/conv_tile_1_3_hold_cells.png
   :width: 240
   :alt: release 1.3's routed tile at 1.06 GHz with its 147 hold cells marked

.. image:: ../doc/pictures/conv_tile_1150_hold_cells.png
   :width: 240
   :alt: release 1.2's routed tile at 1.15 GHz with its 2,285 hold cells marked

.. image:: ../doc/pictures/conv_tile_1_3_1150_hold_cells.png
   :width: 240
   :alt: release 1.3's routed tile at 1.15 GHz with its 438 hold cells marked

Worst paths
-----------

At sign-off (``record-1.3``), the 1.06 GHz tile's worst setup path is the weight-buffer gate enable, ``wgt_valid`` into ``u_weights.g_buffer[1].u_gate.u_icg``, at +16.3 ps, and its worst hold is the scan link ``u_multipliers.products[193]`` to ``products[244]`` at +8.5 ps. The 1.15 GHz tile's worst setup path runs from ``scan_in[10]`` into ``u_requantizer.shift_4[0]`` at +23.4 ps in ``func`` mode, and its worst hold is the scan link ``u_requantizer.quotient_8[4]`` to ``quotient_8[3]`` at +10.6 ps. The tops' worst setup paths run from the activation port into the input FIFO, ``act_data[28]`` into ``u_act_fifo.g_entry[0]`` at +78.7 ps at 1.06 GHz and ``act_data[44]`` into ``u_act_fifo.g_entry[1]`` at +61.0 ps at 1.15 GHz, the class whose hold padding the setup margin now bounds. Their worst hold paths are scan links, ``u_checksum_lane.g_buffer[1].u_column.q[258]`` to ``q[259]`` at +9.5 ps and ``u_collector.g_entry[5].u_entry.q[93]`` to ``q[53]`` at +11.2 ps, in both modes.

The 1.15 GHz top fails the slew limit at SS on the net ``_08798_``: the inverter ``_20576_`` (INVx1) of ``test_mode`` drives one load beside it and one 155 um away (``_20725_``), 380 ps against 320 ps. The net carries ``test_mode``, which the constraints of both modes hold constant by case analysis, so the flow's repair and its final report never see its slew (a timing session of the routed top with the flow's constraints reports no slew violator), while the sign-off slew check does. A trial with a slew margin of 20% in the top's repair (``hold-s1``) gave +46.3 ps of setup and +5.1 ps of hold at the flow's final report and was not taken further. No fix was tried in the release.

Power
-----

The 1.06 GHz tile draws 4.372 mW against 4.497 mW in release 1.1 (clock 0.859 against 0.898 mW, internal 2.532 against 2.610, switching 1.811 against 1.860, leakage 0.0287 against 0.0270). The 1.15 GHz tile draws 4.737 mW against 4.644 mW in release 1.2. Its combinational power fell (2.087 against 2.152 mW), but its clock tree came out at 482 buffers against 413 (clock power 0.973 against 0.821 mW, internal 2.750 against 2.684, switching 1.959 against 1.933, leakage 0.0287 against 0.0277). The goal of at most 4.64 mW is missed, and only this one layout of the grade was made, so the miss stands in signoff/pending with no attempt at the tree.

Release run
-----------

One ``make signoff`` from a clean checkout of commit 43a9aed (``release-1.3``, 120 minutes) rebuilt releases 1.0, 1.1 and 1.2, whose views equal the hashes of their release runs (24, 18 and 18 files), laid out both grades of release 1.3 and signed off all four levels under the release bars:

.. code-block:: text

   SIGNOFF PASS conv_tile-1.3: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF FAIL conv_tile-1.3-1150 (not signed off): 29 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS santolina_conv-1.3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL santolina_conv-1.3-1150 (not signed off): 28 passed; failed: electrical, levels, goals; not applicable: antenna, rebuilt, faults

The record check passed at all four levels, so the layouts' figures equal ``record-1.3``'s. The release bars fail the rows of signoff/pending that the record runs showed as open. Every own check of both grades passed in the same run, with the flat timing, hold cells and hand-off folders given above.

Not done
--------

- The top's functional hold cells come from the repair at global route, which pads paths that the extracted layout shows with up to 100 ps of hold slack; the late capturing branches of the top's tree and the global-route estimate were not changed.
- The 1.15 GHz tile's clock tree was not studied further.

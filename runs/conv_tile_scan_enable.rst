Tile scan enable and outline
============================

The full sign-off run of ``tile-pass-2`` failed only the slew limit, on 85 scan-enable pins::

    fail slew/func/SS: 85 pins over; worst u_accumulators.g_slot[2].g_bank[0].acc_q[27]$_DFF_P_/SE 0.3724 ns (at most 0.32)

The stitch script builds a tree of ``BUFx4`` cells for ``scan_en``. A smaller fanout (12 in place of 24) left the same 85 pins at the same 0.3724 ns, and the routed layout showed why: the tree was gone, and one inverter from the setup repair (``rebuffer682``, ``INVx4``) drove all 85 pins. The timing-driven global placement removes every buffer that is not held before it starts, and the stitch runs ahead of it. The tree's buffers and nets are now marked dont-touch once the tree is built, and each routed scan-enable net is driven by a tree buffer.

The next full run could not read the netlist: each buffer of the tree had the name of the net that it drives, and the sign-off command's netlist reader refuses a cell named like a wire. The buffers are now ``scan_en_buffer_*`` and their nets ``scan_en_*``. The run after that (``tile-pass-3``) passed every check but the record, whose open row had nothing left to hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-pass-2``
     - ``tile-pass-3``
   * - setup WNS at the slow corner, routed (ps)
     - +19.9
     - +3.3
   * - hold WNS at the fast corner, routed (ps)
     - +6.4
     - +8.3
   * - sign-off setup and hold slack (ps)
     - 
     - +14.1 and +5.1
   * - scan-enable pins over the slew limit
     - 85
     - 0

Outline
-------

The outline was sized with 15% growth from the scan netlist to routing. Routed at 296 rows (82.08 um), the tile measured 3,636.2 um2 of cells, 13.1% more than the scan netlist's 3,216.1 um2, and 56.9% of its core. A rebuild with the measured 13.1% gave 294 rows (81.54 um, ``tile-rows-294``): it routed at setup +16.8 ps and hold +5.2 ps, but its cells grew by 15.3% and filled 58.9% of the core, over the 58% target. A hold margin of 15 ps on that outline left setup at -17.8 ps. The outline therefore stays at 296 rows, which the specification derives under Outline.

Sign-off
--------

``signoff run signoff/conv_tile.toml -j 6 --record`` on the layout of commit 5c4efd5 (16 minutes), some lines of its report::

    PASS  electrical   13 of 13 items passed, 71 s
    PASS  slack        30 of 30 items passed, 71 s
    PASS  drc          3 of 3 items passed, 797 s
    PASS  ir           2 of 2 items passed, 811 s
    PASS  rtl          6 of 6 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The static drop is 0.23% on VDD and 0.27% on VSS (1.9 mV, at ``clkbuf_leaf_3_clk``) against 1%, and the drc deck ran on 36 of the die's 81 windows, as the command chooses them.

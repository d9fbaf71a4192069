Tile first pass to GDS
======================

The tile was taken from its placed database through the clock trees, global and detailed routing, fill and the final report to GDS with ``make tile-final tile-views``, on 4 threads. Each layout stage took under a minute: clock tree 24 s, global route 29 s, detailed route 20 s, fill 5 s, final report 8 s, GDS 12 s and 6 s for the views at each corner. The full sign-off run of that layout is in ``build/signoff/conv_tile`` (31 minutes with ``-j 4``). The layout that followed the fixes below was checked by the timing, layout and structure checks alone, in ``build/signoff/conv_tile.partial``.

Clock gates on port enables
---------------------------

The first global route stopped at the route gate with setup at -28.6 ps. All three failing endpoints were clock-gating checks: the enables of the two weight-buffer gates (``u_weights.g_buffer[*].u_gate.u_icg``) from ``wgt_valid`` and ``wgt_wsel``, and of ``u_control.u_activation_gate.u_icg`` from ``act_valid``. A gate is clocked above its branch, so it saw the clock about 165 ps before the mean register arrival from which the port delay counts, and the RVT gate needs 57 to 70 ps of enable setup at the slow corner::

    u_weights.g_buffer[0].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)   1075.45
    -69.73  977.71   library setup time
    -28.61   slack (VIOLATED)

These three gates are now given the SLVT flavour before the tree is built (``clock_gates.tcl``), which brought global route to -15.1 ps. The three inputs were then placed beside the gates, between 34% and 44% of the south edge, which removed about 30 um of wire from each enable path. Global route then read -4.8 ps and the routed tile +4.7 ps.

Clock-pin slew and hold
-----------------------

The full sign-off run failed the clock-pin slew at the typical corner on five registers of accumulator bank 2::

    fail slew/func/TT: 60.77 ps (at most 60), u_accumulators.acc_q[2][0][14]$_DFF_P_/CLK; 5 of 5106 pins over

A slew limit on the tree builder changed nothing, because its own aim of 37.5 ps was already below it and single leaves still reached 59 ps. An explicit slew aim of 30 ps brought the largest slew at a register to 30.9 ps at the slow corner, and also lowered the built skew of the core tree from 38.1 to 25.6 ps. With the new tree, routing took about 5 ps of the hold margin at the fast corner (from 5.8 to 1.1 ps), so the hold margin of repair was raised from 6 to 10 ps, which leaves 4.8 ps after routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout (``build/signoff/conv_tile``)
     - After the fixes (``build/signoff/conv_tile.partial``)
   * - stage reached
     - GDS and views
     - GDS and views
   * - setup WNS at the slow corner, after the tree (ps)
     - +10.1
     - +9.1
   * - setup WNS at the slow corner, global route (ps)
     - -4.8
     - +7.5
   * - setup WNS / TNS at the slow corner, routed (ps)
     - +4.7 / 0
     - +8.1 / 0
   * - setup WNS at the fast corner, routed (ps)
     - +122.9
     - +126.7
   * - hold WNS at the slow / fast corner, routed (ps)
     - +23.5 / +4.7
     - +23.0 / +4.8
   * - global route overflow
     - 0 (174 edges over the adjusted capacity, all with free tracks)
     - 0 (219 edges over the adjusted capacity, all with free tracks)
   * - detailed route violations
     - 0 (39 after the first pass)
     - 0
   * - core tree latency and skew at the slow corner (ps)
     - 252.7 to 290.8, 38.1
     - 256.0 to 281.7, 25.6
   * - largest clock-pin slew at the slow corner (ps)
     - 59.2
     - 30.9
   * - design area and utilization
     - 3,615 um2, 57%
     - 3,713 um2, 58%

The slack figures are the flow's final report, with the parasitics read at each corner. Global routing used at most 41.6% of M4 and 24.2% of M3, with its tightest area at 95% of what detailed routing can fill, so the stock adjustment of 0.25 on M2 to M5 was kept.

Sign-off
--------

The full run on the first routed layout ended with these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, grid, lvs, equiv, crossings, placement, parasitics, electrical, slack, corners, routing, constrained, exceptions, sdc, power, ir, drc
     - pass
   * - bench, coverage, gatesim
     - pass
   * - antenna, macros, rebuilt
     - not applicable
   * - structure
     - fail: ``test_mode`` is an unread input, now listed under ``[[allow]]`` with its reason
   * - clocks
     - fail: clock-pin slew of 60.77 ps at the typical corner, mended by the slew aim
   * - rtl
     - error: the RTL cannot be read, see below

The RTL check reads the RTL with ``read_slang`` and maps memories to flip-flops. Three arrays are written under several gated clocks (``u_output_buffer.entry_q``, ``u_accumulators.acc_q`` and ``u_weights.weight_q``), and the memory mapping leaves them as ``$mem_v2`` cells::

    Not mapping memory \weight_q in module \weight_buffer$conv_tile.u_weights (write clock 32 is incompatible with other clocks).

This is mended in the RTL, by declaring each clock's part of these arrays as registers of its own. The equivalence of the final netlist with the synthesized one (``equiv``) passes.

Open
----

The checks mutants, levels, goals, faults and record of the full run had not ended when this record was written, nor had the clocks check of the partial run, so they are unchecked here. On the layout after the fixes, placement, structure, routing, electrical, parasitics, slack and corners passed, and no other check was run. That layout was built in a trial folder with the committed settings, and ``build/conv_tile/final`` still holds the first one until ``make tile-final tile-views`` runs again. Flat timing of the tile under the top was not run.

Second full run
---------------

After the storage arrays became registers of each gated clock (commit 69c1740), the tile was built again with the slew aim and the hold margin above (setup +19.9 ps and hold +12.9 ps at the slow corner, setup +126.8 ps and hold +6.4 ps at the fast one, no router violation, every sliced flop on its site) and the whole sign-off ran once more in 42 minutes with ``-j 4``. The rtl check now reads the RTL and passes, with 518 of 15,370 compare points (all in ``u_multipliers.products``) resting on 20,000 random cycles, and the clocks check passes. Two items remain::

    fail slew/func/SS: 85 pins over; worst u_accumulators.g_slot[2].g_bank[0].acc_q[27]$_DFF_P_/SE 0.3724 ns (at most 0.32)
    ERROR record: runs/signoff.csv is missing

The first is the scan-enable tree, which gives each buffer 24 pins; a smaller fanout is the next change. The second needs a recorded run. The rows for rtl, clocks and mutants that this run still carried were stale and have been removed.

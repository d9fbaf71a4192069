Closure of the 1.15 GHz grade
=============================

The 1.15 GHz grade is release 1.1's RTL laid out again at a core period of 869.5 ps, inside release 1.1's outline and pins (specification, 1.15 GHz speed grade). It was closed by physical means alone: synthesis and layout at the new period, a rederived budget for the tile's clock-gate enables and a smaller hold margin in the tile. No RTL changed, so no review of a change was needed and the locked bench runs unchanged.

Release 1.1 at 869.5 ps
-----------------------

Release 1.1's routed tile and top were timed at 869.5 ps at SS with the layout flow's extraction (``scripts/timing_classes.tcl``). The tile failed 161 endpoints, the top 100:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Failing, release 1.1
     - Worst (ps), release 1.1
     - Failing, grade
     - Worst (ps), grade
   * - ``conv_tile``
     - requantizer residue logic
     - 47
     - -65.8
     - 0
     - +14.3
   * - ``conv_tile``
     - products into the adder trees
     - 89
     - -61.3
     - 0
     - +23.1
   * - ``conv_tile``
     - accumulate adders and bank read muxes
     - 22
     - -15.1
     - 0
     - +24.8
   * - ``conv_tile``
     - slot sum
     - 1
     - -12.1
     - 0
     - over +40
   * - ``conv_tile``
     - ports (clock-gate enables)
     - 2
     - -9.4
     - 0
     - +17.2
   * - ``santolina_conv``
     - ports (activation stream)
     - 99
     - -23.1
     - 0
     - +40.1
   * - ``santolina_conv``
     - checksum lane
     - 1
     - -3.4
     - 0
     - over +60
   * - ``santolina_conv``
     - distribution, into the tiles, slot sums, verdict, collector
     - 0
     - +10.3
     - 0
     - over +60

The grade's columns are from the final layouts of run ``grade-3`` with the same script and the same flow extraction. Sign-off's own figures are below.

The worst tile path of release 1.1 at 869.5 ps runs from ``u_requantizer.offset_sum_9[22]`` to ``sum_residue_10[2]`` through 15 full adders, most of them LVT, and its launching register sits behind the stage 9 clock gate, whose branch reaches it 64 ps after the capturing register's:

.. code-block:: text

   272.3 ^ u_requantizer.offset_sum_9[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   386.7 v u_requantizer.offset_sum_9[22]$_DFF_P_/QN
   ...   15 x FAx1, L and SL
  1092.9 ^ u_requantizer.sum_residue_10[2]$_DFF_P_/D
  1077.8 ^ u_requantizer.sum_residue_10[2]$_DFF_P_/CLK (869.5 + 208.3)
   -65.8   slack (VIOLATED)

The products path (``u_multipliers.products[432]`` to ``u_trees.halves[124]``, -61.3 ps) is 20 adder cells deep, all LVT. Both were mapped and repaired for 943 ps. The fix planned for every internal class was therefore the whole layout again at the new period, from synthesis on, with Vt, sizing and the clock tree left to the flow within the 25% SLVT share; the port class needed a budget.

Attempts
--------

Each attempt is one layout of the tile from synthesis to GDS, about 2 minutes, judged on the flow's final report and the project's layout check.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold SS, FF (ps)
     - Utilization
     - SLVT
     - Cells
   * - ``grade-1``
     - release 1.1's RTL synthesized and laid out at 869.5 ps, release 1.1's pins and 296 rows
     - -9.4 (2 endpoints)
     - +4.4, +5.1
     - 57.70%
     - 12.19%
     - 21,289
   * - ``grade-2``
     - clock-gate enables with 60% of the period outside
     - +6.7
     - +23.4, +7.5
     - 58.35%
     - 11.50%
     - 21,860
   * - ``grade-3``
     - tile hold margin 8 ps in place of 10 ps
     - +14.3
     - +12.1, +3.9
     - 57.66%
     - 11.27%
     - 21,287

``grade-1`` closed every internal class. Synthesis at 869.5 ps gave 16,883 cells (release 1.1's tile synthesized 16,358 at 943 ps), the repairs sized and swapped flavours against the shorter clock, and the SLVT share stayed near 12%. The two endpoints left were the enables of the two weight-buffer clock gates, ``wgt_valid`` and ``wgt_wsel`` at -9.8 and -9.3 ps. Their path inside the tile is 41 ps long (an input buffer, an inverter and a NOR2), but the gate sees the clock at 115.6 ps against a mean register arrival of 276 ps, so 70% of 869.5 ps outside left the enable too little. No placement or sizing moves that: the pins are frozen at release 1.1's places beside the gates, and the gate's early clock comes from the branch of 256 weight registers that it drives.

``grade-2`` gave the three gate enables 60% of the period outside, which the top meets with room (specification, Port budgets), and closed timing at +6.7 ps. Its synthesis came out at 17,057 cells, and the tile then filled to 58.35%, over the 58% limit. The tree's hold repair had inserted 2,194 buffers, and of the 2,888 hold cells in the final layout 1,514 drive a scan input and 1,134 another hold cell, so most of the padding sits on scan links, which shift mode needs too. Why scan links missed hold by up to 46.9 ps before the repair was not traced further; a chain order that follows the clock-gate branches is a likely cure that was not tried.

``grade-3`` lowered the tile's hold margin from 10 to 8 ps, which took 181 hold buffers off at the tree (2,013) and brought utilization to 57.66%. A trial at 6 ps (57.54%, hold +2.9 ps at FF) left less hold margin for the flat timing at the top, so 8 ps was kept. Power recovery in the flow's global-route step (``RECOVER_POWER``) was tried as the other way to area and stopped at once: that step reports power without naming a corner, which fails with two corners loaded (STA-0103), so it was not used.

The top needed no change of its own: laid out again at 869.5 ps around the ``grade-3`` tile, its activation port paths, which missed by 23.1 ps on release 1.1's top, met at +40.1 ps, and the flow's final report read +34.4 ps setup and +29.2, +10.6 ps hold at SS and FF.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conv_tile-1150``
     - ``santolina_conv-1150``
     - release 1.1 (``conv_tile``, ``santolina_conv``)
   * - setup slack at SS
     - +17.7 ps
     - +38.1 ps
     - +13.6 ps, +56.9 ps
   * - hold slack
     - +5.0 ps
     - +9.8 ps
     - +5.2 ps, +8.9 ps
   * - power on the workload (TT)
     - 4.64 mW
     - 71.1 mW
     - 4.50 mW, 68.4 mW

The tile's sign-off run with ``--record`` passed (SIGNOFF PASS, 28 checks) and wrote its rows of runs/signoff.csv. The top's rows came from a run of the checks that give the recorded figures (bench, size, placement, routing, power, slack, sdc, constrained, exceptions, clocks, goals; SIGNOFF PARTIAL by design of that run), and its first whole sign-off was that of ``release-1.2`` under the release bars (SIGNOFF PASS, 31 checks).

Power on the workload rises less than the clock. At equal energy per cycle the 8.5% higher frequency would add 8.5%; the tile adds 3.3% (4.50 to 4.64 mW) because its clock tree came out with 378 buffers on ``clk`` against 421, and clock power fell from 0.90 to 0.82 mW, while internal and switching power rose 2.8% and 4.0%. The tile's leakage rose 2.6% (0.0270 to 0.0277 mW) with 2.3% more cells at a slightly lower SLVT share (11.3% against 11.6%) and 1.1% more cell area. The top's own cells add 4.9 to 7.2% of dynamic power, and their leakage rose from 0.074 to 0.117 mW because repair at the shorter clock took the top's SLVT share from 5.9% to 10.1%; with the twelve tiles (55.7 against 54.0 mW) the partition draws 71.1 mW against 68.4 mW (+4.0%).

Flat timing of the grade's hierarchy (``make grade-checks``, OpenSTA, both netlists with their own parasitics):

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated     unloaded    unclocked     failures
   func   slow           14.3          0.0         12.0          0.0            0         1267            0            0
   func   fast          194.3          0.0          4.0          0.0            0         1267            0            0
   shift  slow         5045.5          0.0         12.0          0.0            0         1267            0            0
   shift  fast         5356.1          0.0          4.0          0.0            0         1267            0            0

Pictures of the routed levels: doc/pictures/conv_tile_1150_routed.png and doc/pictures/santolina_conv_1150_routed.png (``make grade-pictures``).

Not done
--------

- The class table before the grade was written after ``grade-1`` had run in a scratch build, not before the first new layout.
- The useful skew that the tree builder offers, and clock-gate copies to take the weight-buffer gates deeper into the tree, were not tried: the budget closed the gate enables with room on both sides.
- Hold at FF inside the grade's tile is +3.9 ps in the flow and +5.0 ps at sign-off; the flat timing reads +4.0 ps. The margin is thinner than release 1.1's (+8.3 ps flat).

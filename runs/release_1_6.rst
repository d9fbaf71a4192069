Extraction of release 1.6
=========================

Release 1.5 timed every port as sign-off does, yet its tops' worst ports still read up to 9.0 ps of hold and 8.3 ps of setup away from sign-off, and the 1.06 GHz top needed a routed hold margin of 22 ps, which took it to 4,165 hold cells against its limit of 3,069 (``hold-cells-1.5``). Release 1.6 finds where the flow's extraction after routing parts from sign-off's, and extracts the routed wires of the routed repair, the final report and the views as sign-off extracts them. Outlines, pins, pin order, chains, budgets and limits are release 1.5's; attempt 2 also lays out the repaired apply command (run record Apply command of release 1.6).

Cause
-----

Sign-off extracts each level afresh with the open extractor: it reads the final DEF with the technology and cell LEFs (and the tile's abstract at the top), sets the resistance of every cut layer to the platform's via values (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), and extracts with the platform's rules at their one model. The flow extracted the same database with the router's own extractor, from the same rules file and model. The inputs were compared one by one on the ``record-1.5`` layouts:

- Rules and corner: the same file and model on both sides.
- Via resistance: the router's via resistors read 17.07 to 17.20 ohm on the lower cuts, 11.73 and 8.14 ohm above, against 17.2, 11.8 and 8.2 at sign-off, within 1%.
- Wire resistance: the router's total resistance is 1.1% below sign-off's over every net of the top and 2.0% below on the tile, evenly over the nets.
- Database: the same routed wires; sign-off reads the DEF that the flow writes from its final database.
- Capacitance and where it sits: here the two extractors part. On the tile, whose nets are short, the router's extractor reads 12% more capacitance in all, with 72% more to ground and half the coupling. On the top's long clock trunks its ground capacitance is sign-off's within 1%, but it keeps 20 to 30% less coupling, and it spreads each wire's coupling along resistors of about 50 ohm, where the open extractor puts a long wire's whole coupling at one end of a single resistor.

The last is what moves the top's clock. The spine's trunk ``clknet_0_clk`` (driver ``clkbuf_0_clk``, one load ``clkbuf_1_0_0_clk``) and the tile's ``clknet_0_clk`` show it; the Elmore delay from the driver to the load is taken from each file with couplings as ground:

.. list-table::
   :header-rows: 1

   * - Net
     - Extraction
     - Resistance (ohm)
     - Ground (fF)
     - Coupling (fF)
     - Elmore delay (ps)
     - Leaf arrival at the fast corner (ps)
   * - top ``clknet_0_clk``
     - flow
     - 1,545.5
     - 10.34
     - 4.37
     - 11.83
     - 327.70
   * - top ``clknet_0_clk``
     - sign-off
     - 1,551.9
     - 10.25
     - 5.74
     - 15.09
     - 340.91
   * - tile ``clknet_0_clk``
     - flow
     - 961.3
     - 3.58
     - 1.11
     - 2.29
     - 159.70
   * - tile ``clknet_0_clk``
     - sign-off
     - 964.5
     - 3.03
     - 1.43
     - 2.66
     - 159.37

The leaf is the clock pin of ``u_spine_group2.g_tile[1].sum_data[1][29]$_DFF_P_`` at the top, the end of ``layout-1.5a``'s worst hold path, and of ``u_accumulators.g_slot[10].g_bank[3].acc_q[27]$_DFF_P_``, the tile's worst hold end, each timed in the flow's own session on each file. Along the top's path the trunk wires read up to 3.7 ps later each on sign-off's file (``clkbuf_0_clk`` to ``clkbuf_1_0_0_clk`` 11.62 against 13.82 ps, ``clkbuf_7_1__f_clk`` to ``clkbuf_leaf_3_clk`` 17.71 against 21.36 ps), 11.8 ps in all, and the slower edges add 1.4 ps in the buffers. Sign-off's file has one resistor of 1,009 ohm for the long upper-layer run of ``clknet_0_clk``, with 5.2 of the net's 5.7 fF of coupling at its far node; with that coupling split between the resistor's two ends its Elmore delay falls from 15.09 to 12.47 ps. The tile's trees have no such runs, and there the router's larger capacitance leaves the flow 0.3 to 1.1 ps on the safe side.

No setting of the router's own extractor closed the gap. On the same routed top, ``clknet_0_clk`` read 10.5 ps of Elmore delay with its default, 7.2 ps with resistors of any length (``-max_res``), 10.5 ps with twice the coupling reach (``-cc_model 20``) and 10.5 ps with an older engine, against sign-off's 15.1 ps. So the flow extracts with the open extractor itself (``ROUTED_EXTRACTION=open``): it writes the routed design as DEF, extracts it in a session of its own with the platform's via resistances and rules (flow/common/extract_open.tcl), and reads the file at each corner. On ``record-1.5``'s top that file equals sign-off's line for line, header aside. The router's estimates before routing read the same rules, so there is no value to set there; the routed repair's last round, below, takes what they leave.

Register ends and clock arrivals
--------------------------------

``make clock-correlation-1.5`` sets the 20 worst register hold ends of each level beside sign-off's, and the clock arrival at the 20 latest and 20 earliest registers at each corner on the flow's wires beside the same on sign-off's wires, since sign-off's reports give no arrival (runs/clock_slack/, generated by scripts/clock_correlation.py). The arrival is the one that the port budgets measure. Largest gaps in ``record-1.5``, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Register hold ends
     - Latest arrivals, fast / slow
     - Earliest arrivals, fast / slow
   * - tile, 1.06 GHz
     - 1.13
     - 0.19 / 1.12
     - 0.66 / 1.04
   * - tile, 1.15 GHz
     - 1.30
     - 0.07 / 0.59
     - 0.90 / 1.66
   * - top, 1.06 GHz
     - 10.27
     - 14.99 / 15.78
     - 10.96 / 13.23
   * - top, 1.15 GHz
     - 6.12
     - 10.83 / 11.14
     - 8.12 / 8.19

The flow reads the top's registers early on every row, and its hold ends 4 to 10 ps better than sign-off, which is the margin that release 1.5 paid for.

The 2.5 ps setup offset
~~~~~~~~~~~~~~~~~~~~~~~

On sign-off's own wires the 1.06 GHz top's inputs still read 2.4 to 2.5 ps of setup below sign-off. The input delays count from the register nearest the mean clock arrival at the slow corner. In the flow's session two registers lie within 0.015 ps of that mean, ``u_spine_group0.g_tile[1].sum_data[2][26]$_DFF_P_`` (0.0008 ps from it) and ``u_verdict.inject_armed_q$_DFFE_PP_`` (0.014 ps); the flow takes the first, with one corner loaded or two, and sign-off's session takes the second. Their late arrivals, which the delay then counts from, are 525.94 and 523.33 ps, so the flow's input paths start 2.6 ps later. The offset is this near tie and not the wires; it is left, since either register is a right choice by the budget's rule.

Attempt 1
---------

``make r16-views`` (commit 25e02d4, with 6ae9fd5's fix to the final report's temporary DEF) lays out both grades again with the open extraction in the routed repair, the final report and the views. The routed repair keeps the router's rounds at a hold margin of 12 ps at both tops and ends with one round on the open extractor's wires (tools/open_routed_repair.tcl) that pads only the ends under its margin: each level's hold goal and 0.5 ps for the gap that remains on matched wires, so 9 and 5.5 ps at the tiles and 10 and 10.5 ps at the tops. The 8 ps hold uncertainty is already in the constraints, and the goal is slack after it, so it adds nothing to the margin.

On the open wires before that round the 1.06 GHz top read +10.11 ps of hold, so the round padded nothing; the 1.15 GHz top read +6.50 ps and left the round at +10.65 ps. The tiles read +9.58 and +10.00 ps and were not padded. The flow's final reports, now on the open extractor's wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold, fast (ps)
     - Hold cells
     - Release 1.5 at sign-off
   * - tile, 1.06 GHz
     - +17.1
     - +9.6
     - 118
     - +17.0 / +9.6 ps, 119 cells
   * - tile, 1.15 GHz
     - +26.2
     - +10.0
     - 182
     - +26.3 / +8.8 ps, 183 cells
   * - top, 1.06 GHz
     - +99.5
     - +10.1
     - 2,504
     - +96.2 / +15.7 ps, 4,165 cells
   * - top, 1.15 GHz
     - +64.0
     - +9.7
     - 1,588
     - +47.8 / +13.9 ps, 2,799 cells

The 1.06 GHz top's hold cells fall from 4,165 to 2,504, within the limit of 3,069, mostly on the scan links (1,825 to 359): the router's rounds no longer pad to 22 ps. The 1.15 GHz top falls from 2,799 to 1,588. The 1.06 GHz tile's sign-off slack (``--only timing``) is +17.0 ps setup and +9.6 ps hold, within 0.1 ps of the flow's final report.

Sign-off's slack on these layouts (``signoff run --only slack``, not yet the full run):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, sign-off (flow) in ps
     - Hold, sign-off (flow) in ps
     - Goal
   * - top, 1.06 GHz
     - +100.6 (+99.5)
     - +10.3 (+10.1)
     - setup +78.7, hold +9.5
   * - top, 1.15 GHz
     - +61.6 (+64.0)
     - +10.7 (+9.7)
     - setup +38.1, hold +9.8

Both tops now meet their hold goals with the flow and sign-off within 1.1 ps in hold, against 9 to 10 ps in release 1.5; the 1.15 GHz top's setup reads 2.4 ps better in the flow than at sign-off, which is still to be traced.

Attempt 2
---------

``layout-1.6b`` lays out both grades again from the sources with the apply command's repair (commits 4b3952d and b797d74: a few gates in the tile's ring node, about a dozen registers in the top's), with attempt 1's settings, from a clean build folder. The tile's changed netlist moved its placement and clock tree, and three layouts of the tiles were read before the settings below stood:

.. list-table::
   :header-rows: 1

   * - Tile layout
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Hold cells
     - Power, sign-off (mW)
     - Outcome
   * - 1.15 GHz, attempt 1's settings
     - +12.4 (``scan_in[5]`` into an accumulator, padded for hold)
     - +8.9
     -
     -
     - under the setup goal of +17.7 ps; repaired to a setup margin of 24 ps instead
   * - 1.15 GHz, setup margin 24 ps
     - +33.9
     - +8.9 (fast); +2.6 at the slow corner on sign-off's reference
     -
     - 4.600
     - sign-off hold +2.6 ps against the goal of +5.0 ps (below); a last round on the slow corner's references added
   * - 1.15 GHz, with that round
     - +33.9
     - +8.9 (fast); +6.1 on the slow corner's references
     -
     -
     - kept
   * - 1.06 GHz, attempt 1's settings
     - +29.4
     - +9.1
     - 297 (261 on input ports)
     - 4.327
     - kept; over the hold-cell limit of 147
   * - 1.06 GHz, clock gates at the centroid
     - +20.0
     - +9.3
     - 90
     - 4.376
     - over the power goal of 4.37 mW; not kept

The 1.06 GHz tile's tree spreads the core clock over 95.6 ps at the slow corner with the flow's own gate placement, and hold repair then pads 261 input ports whose registers take the clock late; with the gates at the centroid of their registers, as the 1.15 GHz tiles have had since release 1.4, the spread is 86.5 ps and the tile holds 90 hold cells, but its tree draws 0.798 mW against 0.771 mW and the tile 4.376 mW, over its power goal. The power goal is a sign-off goal and the hold-cell limit the project's own, so the flow's placement stands and the hold cells are a listed miss (signoff/pending, ``hold-cells-1.6``).

The 1.15 GHz tile's sign-off read its worst hold at the slow corner, on the input ``ctl_rel_entry[5]`` into ``u_control.release_entry[5]``, at +2.6 ps::

    Startpoint: ctl_rel_entry[5] (input port clocked by clk)
    Endpoint: u_control.release_entry[5]$_DFF_P_
                0.0434    0.2734 v input external delay
                          0.3002   data arrival time
                          0.2976   data required time
                          0.0026   slack (MET)

At that corner sign-off counts the input delay from the register nearest the slow corner's mean arrival, while every round of the flow counted hold from the fast corner's register, and the flow read every hold end at +8.9 ps or more. Timed on the slow corner's references the flow read +2.58 ps, sign-off's figure. The grade's layouts now end with one more round on those references (tools/open_slow_hold_repair.tcl), which left the tile at +6.11 ps there and +8.86 ps on the fast corner's.

The tops were laid out on these tiles (``make r16-views``). The 1.06 GHz top's routed hold repair padded to +12.2 ps on the open extractor's wires, and its final report read +127.8 ps of setup and +10.2 ps of hold. The 1.15 GHz top read +61.9 and +3.0 ps: its worst hold end, ``out_ready`` into ``u_collector.empty_q``, takes the clock 46 ps after the fast corner's reference register and 65 ps before the slow corner's, so a hold buffer of about 25 ps at the slow corner would take the end's setup from +61.9 ps under the goal of +38.1 ps, and the repair, held to a setup margin of 45 ps, left it.

``record-1.6`` signed off the four levels with ``--record`` (sources of commit 23938fe, sign-off configurations of commit 14872ea with the corrected scan-port bars):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Hold cells
   * - tile, 1.06 GHz
     - SIGNOFF PASS, 29 checks
     - +29.5
     - +9.1
     - 4.326
     - 297 (limit 147)
   * - tile, 1.15 GHz
     - SIGNOFF PASS, 29 checks
     - +33.8
     - +6.2 (slow corner)
     - 4.600
     - 70
   * - top, 1.06 GHz
     - SIGNOFF PASS, 30 checks
     - +127.2
     - +10.0
     - 65.29 (goal 65.43)
     - 1,967 (limit 3,069)
   * - top, 1.15 GHz
     - SIGNOFF FAIL on the hold goal, 29 checks passed
     - +64.4
     - +3.4 (goal +9.8)
     - 69.45 (goal 71.1)
     - 1,817

From the 1.15 GHz top's sign-off::

    FAIL  goals        10 of 11 items passed, 0 s
            fail hold_slack_ns: 0.003373 (at least 0.0098)
    SIGNOFF FAIL santolina_conv-1.6-1150 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

``make r16-checks`` passed every own check but two: ``hold-cells`` of the 1.06 GHz grade (``HOLD CELLS FAILED: conv_tile holds 297 hold cells, over 147``) and ``flat-timing`` of the 1.15 GHz grade (``FLAT TIMING FAILED: hold slack 3.4 ps, under the 8 ps asked for``, the same end). Both stand in signoff/pending with the top's hold goal.

Not run or left open
--------------------

- The release run of release 1.6. (``make release-checks`` at commit 368d28c, after the earlier releases' sources became a copy of the present ones with release 1.6's change taken back, rebuilt releases 1.2 to 1.5 and held releases 1.0 to 1.5 to their hashes: every file equal.)
- ``make clock-correlation-1.6`` and the port tables after the change.
- The setup margins of the tops' hold repair (92 and 45 ps) were not timed again on the matched wires; at 1.15 GHz the margin now keeps one end short of its hold goal.
- The 1.06 GHz tile still counts its ports' hold at the slow corner from the fast corner's register; its slow corner met its goal in this layout.

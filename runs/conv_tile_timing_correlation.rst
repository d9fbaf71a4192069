Tile timing against sign-off
============================

The routed tile of ``tile-pass-3`` closed at +14.1 ps setup at sign-off (SS, functional mode) and at +3.3 ps in the flow's final report, and the flow's figure had moved by 15 to 20 ps between layouts that differed in little else. The worst setup paths at the slow corner were therefore taken from both timers on that layout and compared term by term.

The flow's final report was reproduced in the place-and-route tool from ``6_final.odb``, with ``6_1_fill.sdc``, ``set_rc.tcl`` and the flow's ``6_final.spef`` read for each corner, and gave +3.30 ps again. Sign-off's inputs (its database of the final DEF, its SS extraction, its libraries and the committed constraints, read after ``set ::clock_tree_built 1`` with propagated clocks and on-chip variation) were read in OpenROAD and gave its +14.08 ps again. Each input of the flow's session was then swapped for sign-off's one at a time. With all of them swapped, the eleven paths below agree with sign-off within 0.2 ps.

Causes
------

The largest term is the register that the port delays count from. The functional constraints place every port delay at the register nearest the mean clock arrival (``at_mean_arrival``). The flow reads them after the tree on placement estimates (``cts.tcl``), and every later stage keeps the chosen register in its own constraints file. For ``tile-pass-3`` that was ``u_accumulators.g_slot[14].g_bank[3].acc_q[14]``, 0.1 ps from the mean after the tree and 7.7 ps after it once routed. Sign-off reads the constraints on the routed tile and takes ``u_requantizer.offset_sum_9[19]``, whose late latency is 10.0 ps shorter on the same parasitics. Every input port path therefore lost 10 ps in the flow, and the hold of input ports read too good (``ctl_rel_entry[3]`` at the fast corner +9.1 ps, against +5.4 ps from sign-off's register). Which register is chosen after the tree, and where routing moves it, differs from layout to layout. Over all registers the latency against the mean moved between -7.5 and +7.9 ps (5th and 95th percentile) from the tree to routing, and this is the swing that was seen between otherwise equal layouts.

The second term is the timer's model of a gate that takes one net on two inputs. The router's timer switches such inputs together, and OpenSTA times them one by one. On the OA332x1 ``_23900_`` (A2 and A3 on ``_11691_``) it read 69.0 ps where OpenSTA reads 61.9 ps on the same parasitics, which accounts for 7.3 ps on the path from ``u_control.activations[2]`` and 0.8 ps on one requantizer path.

The rest is extraction. The flow extracts with the router's own extractor and sign-off with OpenROAD's, from the same rules file and the same DEF. Over the 22,958 nets that both files hold, the flow's SPEF has 11.9% more capacitance in all (per net, median +13.7%, from +6.3% to +34.9% between the 10th and 90th percentile) and about 2% less resistance. The router's extractor also grounds most of the small couplings that sign-off keeps. On the paths below this costs 3.1 to 6.5 ps of data delay and moves each clock arrival about 2 ps later, which mostly cancels between launch and capture.

.. list-table::
   :header-rows: 1

   * - Net (on the paths below)
     - Capacitance, flow / sign-off (fF)
     - Resistance, flow / sign-off (ohm)
   * - ``_00622_`` (``offset_sum_9[22]`` QN)
     - 0.503 / 0.445 (+13.1%)
     - 265.7 / 273.2
   * - ``_11691_`` (into ``_23900_``)
     - 1.673 / 1.411 (+18.6%)
     - 767.1 / 787.3
   * - ``net392`` (``wgt_valid`` input buffer)
     - 1.147 / 1.066 (+7.6%)
     - 261.5 / 264.9
   * - ``clknet_leaf_5_clk``
     - 7.594 / 7.155 (+6.1%)
     - 1,842.5 / 1,869.9
   * - ``clknet_leaf_1__05180_``
     - 3.079 / 2.574 (+19.6%)
     - 1,558.1 / 1,596.5

The rest was equal in both sessions. Both read the same constraints apart from the reference register (clocks, 28 ps setup uncertainty, 5% early and late derates on cells and nets, ``BUFx2_ASAP7_75t_R`` driving every input, 10 fF on every output, case analysis and exceptions). Both time with propagated clocks and remove reconvergence pessimism alike (11.67 and 11.59 ps on the register paths, none on the clock-gate checks). Sign-off's copies of the sequential libraries differ from the kit's only in the ``when`` condition of the clock gates, which changed no slack. Loading the fast corner beside the slow one changed no slack at the slow corner.

Paths
-----

Slack in ps at the slow corner on ``tile-pass-3``. Before is the flow's final report as it was, after is the final report with the change below, and the last four columns split sign-off minus before into the reference register, the joint-input model, the extraction and what remains.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Before
     - After
     - Sign-off
     - Difference
     - Reference
     - Joint inputs
     - Extraction
     - Rest
   * - ``u_requantizer.offset_sum_9[22]``
     - ``u_requantizer.sum_residue_10[2]``
     - 8.22
     - 8.50
     - 14.08
     - +5.86
     - 0
     - +0.28
     - +5.52
     - +0.06
   * - ``wgt_valid``
     - ``u_weights.g_buffer[1].u_gate.u_icg`` (ENA)
     - 3.30
     - 13.33
     - 15.19
     - +11.89
     - +10.03
     - 0
     - +2.04
     - -0.18
   * - ``u_multipliers.products[432]``
     - ``u_trees.halves[124]``
     - 12.15
     - 12.15
     - 15.99
     - +3.84
     - 0
     - 0
     - +3.83
     - +0.01
   * - ``u_requantizer.offset_sum_9[22]``
     - ``u_requantizer.sum_residue_10[0]``
     - 10.74
     - 10.74
     - 16.14
     - +5.40
     - 0
     - 0
     - +5.34
     - +0.06
   * - ``wgt_valid``
     - ``u_weights.g_buffer[0].u_gate.u_icg`` (ENA)
     - 4.99
     - 15.03
     - 17.14
     - +12.15
     - +10.04
     - 0
     - +2.29
     - -0.18
   * - ``u_multipliers.products[32]``
     - ``u_trees.halves[16]``
     - 15.39
     - 15.39
     - 18.93
     - +3.54
     - 0
     - 0
     - +3.53
     - +0.01
   * - ``u_requantizer.offset_sum_9[22]``
     - ``u_requantizer.sum_residue_10[1]``
     - 15.81
     - 15.81
     - 21.18
     - +5.37
     - 0
     - 0
     - +5.29
     - +0.08
   * - ``u_requantizer.quotient_8[28]``
     - ``u_requantizer.quotient_residue_9[2]``
     - 16.98
     - 17.74
     - 21.38
     - +4.40
     - 0
     - +0.76
     - +3.63
     - +0.01
   * - ``u_requantizer.quotient_8[28]``
     - ``u_requantizer.quotient_residue_9[1]``
     - 17.70
     - 17.77
     - 21.86
     - +4.16
     - 0
     - +0.07
     - +4.09
     - 0
   * - ``u_multipliers.products[352]``
     - ``u_trees.halves[106]``
     - 21.94
     - 21.94
     - 26.27
     - +4.33
     - 0
     - 0
     - +4.34
     - -0.01
   * - ``u_control.activations[2]``
     - ``u_multipliers.products[14]``
     - 19.44
     - 26.70
     - 33.89
     - +14.45
     - 0
     - +7.26
     - +7.26
     - -0.07

These are sign-off's ten worst setup paths and, last, the one from the flow's ten that sign-off does not count among its own. Of the extraction term, 3.1 to 6.5 ps is data delay on the register paths. On the two gate paths 1.6 ps of it is the clock, since the reference register's latency is part of the input delay there.

The gate enable path as the flow reported it (ps) and as sign-off reports it (ns)::

             2.09  282.50 ^ u_accumulators.g_slot[14].g_bank[3].acc_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           660.10  942.60 ^ input external delay
                     3.30   slack (MET)

           0.0015    0.2700 ^ u_requantizer.offset_sum_9[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           0.6601    0.9301 ^ input external delay
                     0.0152   slack (MET)

The OA332x1 on the multiplier path, in the flow as it was, in the flow after the change, and at sign-off::

    1.77   31.44   69.39  573.01 v _23900_/Y (OA332x1_ASAP7_75t_L)
    1.77   31.27   62.18  565.80 v _23900_/Y (OA332x1_ASAP7_75t_L)
    1.75   31.02   61.85  559.80 v _23900_/Y (OA332x1_ASAP7_75t_L)

Fix
---

The final report (``final_timing.tcl``) now sets ``::clock_tree_built``, reads the functional constraints again once the extracted parasitics are in, and then reads the parasitics of each corner once more, because a load set after an arrival is timed wrongly until then. It then writes the flow's finish report again, so that ``6_finish.rpt`` and ``6_final_corners.rpt`` both count the ports from the register that sign-off takes. The final report also times a gate that takes one net on two inputs input by input, as sign-off does. That setting belongs to the router and is kept with the tools (see Tools, Notes). It is passed to the final report alone, so the stages before it and the layout are unchanged. A rebuild of the tile with the change gave a DEF, netlist, SPEF and views equal to those of ``tile-pass-3``, and its final report read::

    slow setup_wns_ps 8.5
    fast hold_wns_ps 5.3

.. list-table::
   :header-rows: 1

   * - Figure on ``tile-pass-3`` (ps)
     - Final report before
     - Final report after
     - Sign-off
   * - setup WNS, slow corner
     - +3.3
     - +8.5
     - +14.1
   * - hold WNS, fast corner
     - +8.3
     - +5.3
     - +5.1
   * - worst setup path
     - ``wgt_valid`` to ``u_weights.g_buffer[1].u_gate.u_icg``
     - ``offset_sum_9[22]`` to ``sum_residue_10[2]``
     - ``offset_sum_9[22]`` to ``sum_residue_10[2]``

Offset
------

The extraction stays, because the flow has no other extractor. Its offset was measured over every endpoint with less than 100 ps of setup slack at sign-off, on ``tile-pass-3`` and on the ``joint-66`` layout below, as sign-off's slack minus that of the final report after the change.

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Least
     - 10th percentile
     - Median
     - Most
   * - input port to register or gate
     - 612 and 613
     - -0.3
     - +0.8
     - +1.2 to +1.4
     - +3.7
   * - register to register
     - 277 and 473
     - +1.4
     - +4.5
     - +7.0 to +8.2
     - +15.4
   * - register to output port
     - 2 and 1
     - +0.9
     -
     -
     - +34.3

To judge a change by the final report, take sign-off's slack as at least the final report's, less 0.3 ps on an input port path and plus 1.4 ps on a register path. Typically sign-off reads 1.3 ps more on input port paths and 7 to 8 ps more on register paths. The output ports read 1 to 34 ps worse in the flow for a second reason: for an output delay counted from a register, the router's timer takes that register's early latency and removes the pessimism of the shared tree, while OpenSTA takes its late latency. The outputs have 85 ps or more at sign-off, so no offset is given for them. The tile's WNS in the final report was 0.7 to 5.6 ps below sign-off's on the eight layouts below, never above it.

Layouts compared
----------------

The layouts below were built in the worktree with the change to the final report. Apart from ``tile-pass-3`` they were also built with the joint-input setting in every stage, and ``joint-66`` is that layout with no other change. Before is the flow's figure with the constraints of the stage files, as the final report read before the change, and after is its final report. Sign-off ran the slack and electrical checks alone on each, and both passed on all eight.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup before
     - Setup after
     - Setup, sign-off
     - Hold after (fast)
     - Hold, sign-off
   * - ``tile-pass-3``
     - none
     - +3.3
     - +8.5
     - +14.1
     - +5.3
     - +5.1
   * - ``joint-66``
     - joint-input setting in every stage
     - +9.2
     - +13.2
     - +14.4
     - +8.3
     - +7.4
   * - ``margin-10``
     - as ``joint-66``, ``SETUP_SLACK_MARGIN`` = 10
     - +14.7
     - +7.5
     - +8.9
     - +8.8
     - +7.9
   * - ``density-65``
     - as ``joint-66``, ``PLACE_DENSITY`` = 0.65
     - +11.4
     - +0.2
     - +1.0
     - +8.3
     - +8.0
   * - ``density-67``
     - as ``joint-66``, ``PLACE_DENSITY`` = 0.67
     - +23.5
     - +25.0
     - +29.3
     - +5.4
     - +5.9
   * - ``grt-66``
     - as ``joint-66``, repair after global route against the register chosen there
     - +14.3
     - +12.2
     - +13.0
     - +7.8
     - +6.6
   * - ``grt-65``
     - as ``grt-66``, ``PLACE_DENSITY`` = 0.65
     - +11.1
     - +13.5
     - +15.0
     - +3.2
     - +3.0
   * - ``grt-67``
     - as ``grt-66``, ``PLACE_DENSITY`` = 0.67
     - +18.7
     - +18.7
     - +24.1
     - +4.8
     - +4.8

Sign-off minus the flow's figure ranged from -10.4 to +10.8 ps before the change, so the old figure was both pessimistic and optimistic, and from +0.7 to +5.6 ps after it. The flow's fast hold after the change was within 1.2 ps of sign-off's hold on every layout.

The layouts themselves differ far more than the two timers do. At densities 0.65 to 0.67, sign-off's setup ranged from +1.0 to +29.3 ps. On ``density-65`` and ``margin-10`` the worst paths run from ``wgt_data`` into the weight registers, each with three or four hold buffers in series that take 30 to 40 ps each at the slow corner. On ``density-65`` these 512 paths have 13 to 31 ps of hold slack at the fast corner and 1 to 48 ps of setup slack at the slow one.

Layout changes tried
--------------------

The joint-input setting in every stage (``joint-66``) left sign-off at +14.4 ps setup and +7.4 ps hold, against +14.1 and +5.1, which is within the spread of the layouts. It is not taken, since it changes the signed-off layout for no clear gain.

A setup margin of 10 ps in the repair after the tree and after global route (``margin-10``) gave +8.9 ps at sign-off. The margin is taken against the reference register chosen after the tree, which routing then moved 7 ps the other way.

Repair after global route against a reference chosen on the global routes (the ``grt`` layouts) was made with ``SKIP_INCREMENTAL_REPAIR`` = 1 and, in ``route_gate.tcl`` ahead of the gate, ``set ::clock_tree_built 1``, ``read_sdc`` of the functional constraints, ``set_propagated_clock``, ``estimate_parasitics -global_routing``, then the flow's ``repair_design_helper`` and ``repair_timing_helper``, each followed by ``global_route -start_incremental``, ``detailed_placement`` and ``global_route -end_incremental``, and ``write_guides`` at the end. From global route to routing the registers' latency against the mean moves by 3.1 ps (standard deviation) in place of 5.2 ps from the tree. On the three densities sign-off's worst setup rose from +1.0 to +13.0 ps and its mean from +14.9 to +17.4 ps, but the worst hold fell from +5.9 to +3.0 ps and its mean from +7.1 to +4.8 ps, on scan paths inside the tile. Three layouts are too few to take it, and the flat hold of the top would have to be checked first.

The worst path of ``tile-pass-3`` at sign-off, ``offset_sum_9[22]`` to ``sum_residue_10[2]``, loses 51 ps to skew, since the ``g_stage[10]`` gate's branch reaches ``sum_residue_10`` at 206 ps against 270 ps for ``offset_sum_9``, and pessimism removal gives back 12 ps of that. The 26 registers of that branch have +14.1 ps into them and +82.3 ps out of them. Delaying the branch by about 20 ps (a buffer on its gated clock after the tree, ahead of repair) would lift these three paths, but the tile's WNS would then rest on ``products[432]`` to ``halves[124]`` (+16.0 ps) and the ``wgt_valid`` gate (+15.2 ps). This was not tried, nor was a placement change of the requantizer.

Not checked
-----------

Only setup at the slow corner in functional mode was compared path by path. Hold was compared by its worst figure alone, and the typical and fast corners and shift mode not at all. The trial layouts ran sign-off's slack and electrical checks only, and the top was not built on any of them. Why the router's extractor reads 12% more capacitance was not traced. The view sessions (``views.tcl``) read the constraints before the extraction, so they choose their reference register with no wires, and whether that changes the tile's timing models was not checked. The route gate still judges setup against the register chosen after the tree.

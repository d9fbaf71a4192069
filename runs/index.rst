Runs
====

Each row is one run from a clean build of the named commit. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps uncertainty, with ideal clocks before the clock tree. Hold, overflow and DRC figures appear once the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``slots-16``
     - 6846f3b with ``SLOTS`` = 16
     - ``conv_tile``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,731.7
     - 16,020
   * - ``slots-18``
     - 6846f3b
     - ``conv_tile``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,842.8
     - 16,357
   * - ``slots-18``
     - 6846f3b
     - ``santolina_conv``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,377.2
     - 18,968
   * - ``trial-place``
     - 6846f3b
     - ``conv_tile``
     - detailed placement
     - +10.6
     - 0
     - not run
     - not run
     - not run
     - 3,314.3
     - 17,661
   * - ``trial-place``
     - 6846f3b
     - ``santolina_conv``
     - detailed placement
     - +32.9
     - 0
     - not run
     - not run
     - not run
     - 4,927.5
     - 33,428
   * - ``tile-pass-1``
     - 0fdb4d5
     - ``conv_tile``
     - GDS and views, full sign-off
     - +4.7
     - 0
     - +4.7 (fast)
     - 0
     - 0
     - 3,615
     - 
   * - ``tile-pass-2``
     - 69c1740
     - ``conv_tile``
     - GDS and views, full sign-off
     - +19.9
     - 0
     - +6.4 (fast)
     - 0
     - 0
     - 3,713
     - 
   * - ``top-pass-1``
     - 9904131
     - ``santolina_conv``
     - GDS, full sign-off
     - +8.4 (global route)
     - 0
     - +8.0 (fast, global route)
     - 1 gcell edge
     - 4,807
     - 6,644.5
     - 46,112
   * - ``tile-pass-3``
     - 5c4efd5
     - ``conv_tile``
     - GDS and views, full sign-off
     - +3.3
     - 0
     - +8.3 (fast)
     - 0
     - 0
     - 3,636.2
     - 20,788
   * - ``tile-rows-294``
     - 5c4efd5 with ``TILE_GROWTH`` = 1.13
     - ``conv_tile``
     - GDS and views
     - +16.8
     - 0
     - +5.2 (fast)
     - 0
     - 0
     - 3,708.9
     - 21,803
   * - ``top-arm-18``
     - bd36293 before its region change, arms 18 um
     - ``santolina_conv``
     - global route, failed
     - -0.0 (tree)
     - 
     - +9.6 (fast, tree)
     - 1,926 nets over 1,330 tracks
     - not run
     - 
     - 
   * - ``top-arm-24``
     - as ``top-arm-18``, arms 24 um
     - ``santolina_conv``
     - global route, failed
     - -98.8 (tree)
     - -3,177
     - +1.5 (fast, tree)
     - 1,881 nets over 1,328 tracks
     - not run
     - 
     - 
   * - ``top-soft-channels``
     - as ``top-arm-18``, arms 12 um, soft blockages in the channels
     - ``santolina_conv``
     - clock tree
     - -1,504.9 (tree, before repair)
     - -163,491
     - -75.5 (fast)
     - not run
     - not run
     - 
     - 
   * - ``top-hard-channels``
     - as ``top-soft-channels`` with hard blockages
     - ``santolina_conv``
     - detailed placement, failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-strips-18``
     - bd36293 before the notch gap, arms 18 um
     - ``santolina_conv``
     - GDS
     - +55.0
     - 0
     - +10.5 (fast)
     - 0
     - 396
     - 
     - 
   * - ``top-strips-12``
     - as ``top-strips-18``, arms 12 um
     - ``santolina_conv``
     - GDS
     - +93.6
     - 0
     - +8.0 (fast)
     - 0
     - 396
     - 
     - 
   * - ``top-pass-2``
     - 5c4efd5
     - ``santolina_conv``
     - GDS and views, full sign-off
     - +93.6
     - 0
     - +10.1 (fast)
     - 0
     - 0
     - 5,715.6
     - 37,074
   * - ``clean-signoff``
     - 314fc3b, ``make signoff`` from a clean checkout
     - both
     - GDS and views, full sign-off of both levels, every own check
     - +14.1 tile, +99.7 top (sign-off)
     - 0
     - +5.1 tile, +9.0 top (sign-off)
     - 0
     - 0
     - as ``tile-pass-3`` and ``top-pass-2``
     - 
   * - ``top-pass-3``
     - 12180cc
     - ``santolina_conv``
     - GDS and views, full sign-off and own checks
     - +77.1 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 
     - 
   * - ``top-row-blockage``
     - 1139e6a with a blockage over the row above the last one under the notch
     - ``santolina_conv``
     - GDS, sign-off of placement, electrical, slack, routing, clocks and ir
     - +25.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 
     - 
   * - ``top-row-blockage-2``
     - as ``top-row-blockage``, blockage over the last row
     - ``santolina_conv``
     - detailed placement failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-row-cut``
     - 5e23337
     - ``santolina_conv``
     - GDS, sign-off of placement, electrical, slack, routing, clocks and ir
     - +56.9 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 
     - 
   * - ``release-record``
     - 6894f75, ``make signoff`` from a clean checkout, then ``signoff run --record`` of both levels
     - both
     - GDS and views, full sign-off of both levels, every own check, hand-off folder
     - +14.1 tile, +56.9 top (sign-off)
     - 0
     - +5.1 tile, +8.9 top (sign-off)
     - 0
     - 0
     - 3,636.2 tile, 5,874.4 top
     - 20,788 tile, 38,737 top
   * - ``release-1.0``
     - c09bd5a, ``make signoff`` from a clean checkout, release bars
     - both
     - GDS and views, full sign-off of both levels under the release bars, every own check, hand-off folder
     - +14.1 tile, +56.9 top (sign-off)
     - 0
     - +5.1 tile, +8.9 top (sign-off)
     - 0
     - 0
     - as ``release-record``
     - 
   * - ``eco-trial-1``
     - working tree before 2a34113: flags beside the registers that they flip
     - ``conv_tile``
     - ECO routed, not signed off
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - 20,815
   * - ``eco-trial-2``
     - working tree before 2a34113: flags beside a register of their own stage, no hold buffer
     - ``conv_tile``
     - ECO to GDS and views, sign-off without the function checks
     - +13.6 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 3,641.1
     - 20,815
   * - ``eco-trial-3``
     - 2a34113, on the build of ``release-1.0``'s databases
     - ``conv_tile``
     - ECO to GDS and views, sign-off without the function checks, then the tile's full sign-off under the release bars (SIGNOFF PASS, 30 checks), and the own checks release-1.0-check, scan-check-tile-eco, scan-check-top, layout-checks, flat-timing, handoff and handoff-check
     - +13.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 3,641.2
     - 20,816
   * - ``release-1.1``
     - 837c032, ``make signoff`` from a clean checkout, release bars
     - both
     - release 1.0's databases rebuilt, the ECO, GDS and views, full sign-off of both levels of release 1.1 under the release bars, every own check, hand-off folder
     - +13.6 tile, +56.9 top (sign-off)
     - 0
     - +5.2 tile, +8.9 top (sign-off)
     - 0
     - 0
     - 3,641.2 tile, 5,874.4 top
     - 20,816 tile, 38,737 top
   * - ``signoff-1.0``
     - 837c032, ``make signoff-1.0`` on the build of ``release-1.1``
     - both
     - release 1.0's databases and sources signed off again under the release bars (SIGNOFF PASS, 28 and 30 checks)
     - +14.1 tile, +56.9 top (sign-off)
     - 0
     - +5.1 tile, +8.9 top (sign-off)
     - 0
     - 0
     - as ``release-1.0``
     - 
   * - ``grade-1``
     - working tree before f64e3d9: release 1.1's RTL at 869.5 ps, release 1.1's pins and 296 rows
     - ``conv_tile``
     - GDS (flow's final report)
     - -9.4
     - -18.3
     - +4.4 SS, +5.1 FF
     - 0
     - 0 (router)
     - 
     - 21,289
   * - ``grade-2``
     - working tree before d4e10f9: clock-gate enables with 60% of the period outside
     - both
     - GDS and views of both levels (flow's final report)
     - +6.7 tile, +37.2 top
     - 0
     - +7.5 tile, +8.2 top (FF)
     - 0
     - 0 (router)
     - 
     - 21,860 tile
   * - ``grade-3``
     - ab2ff6f: tile hold margin 8 ps
     - both
     - GDS and views of both levels, the grade's own checks, the tile's sign-off with ``--record`` (SIGNOFF PASS, 28 checks), the top's figure checks with ``--record`` (SIGNOFF PARTIAL, 11 checks passed)
     - +17.7 tile, +38.1 top (sign-off)
     - 0
     - +5.0 tile, +9.8 top (sign-off)
     - 0
     - 0
     - 3,682.7 tile, 5,936.4 top
     - 21,287 tile, 38,416 top
   * - ``release-1.2``
     - 78959e8, ``make signoff`` from a clean checkout, release bars
     - both, both grades
     - release 1.0's databases rebuilt, the ECO of release 1.1, the 1.15 GHz grade laid out, full sign-off of all four configurations under the release bars, every own check of both grades, both hand-off folders
     - +13.6 tile, +56.9 top at 1.06 GHz; +17.7 tile, +38.1 top at 1.15 GHz (sign-off)
     - 0
     - +5.2, +8.9 at 1.06 GHz; +5.0, +9.8 at 1.15 GHz (sign-off)
     - 0
     - 0
     - as ``release-1.1`` and ``grade-3``
     - as ``release-1.1`` and ``grade-3``
   * - ``hold-count``
     - working tree before 3068676, ``make hold-cells`` on the routed layouts of ``release-1.2``
     - both, both grades
     - hold cells counted and taken out, every padded path timed at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - hold cells: 2,404 and 2,285 tile, 8,085 and 6,965 top
   * - ``hold-a1``
     - working tree before 7af3103, chains by branch at both levels, tile input hold budget 5%, tile hold margin 10 ps
     - both, both grades
     - GDS, flow's final report
     - +12.9 tile, +27.0 top at 1.06 GHz; +21.4 tile, +5.9 top at 1.15 GHz
     - 0
     - +8.9, +7.6; +8.7, +9.9
     - 0
     - 
     - 3,494 tile at 1.06 GHz, 3,564 at 1.15 GHz (flow)
     - hold cells: 147 and 405 tile, 7,020 and 6,304 top
   * - ``hold-b1``
     - as ``hold-a1``, the top's chains in wedges, the tile's budget rounded down
     - top, both grades
     - GDS, flow's final report
     - +61.0 at 1.06 GHz, +28.6 at 1.15 GHz
     - 0
     - +9.9, +9.2
     - 0
     - 
     - 
     - hold cells: 5,774 and 7,107 top
   * - ``hold-c1``
     - as ``hold-b1`` with the top's chains by branch and 40 ps of setup margin in the top's repair
     - top, both grades
     - GDS, flow's final report; flat timing at 1.06 GHz (hold +8.8 ps at FF)
     - +68.3, +29.6
     - 0
     - +9.4, +10.8
     - 0
     - 
     - 
     - hold cells: 6,062 and 7,901 top
   * - ``hold-c2``
     - setup margin 60 ps at the top
     - top, both grades
     - GDS, flow's final report
     - +84.0, +59.3
     - 0
     - +7.9, +9.2
     - 0
     - 
     - 
     - 
   * - ``hold-c3``
     - 5324ad4 (``make r13-views``), setup margin 60 ps and hold margin 12 ps at the top
     - both, both grades
     - GDS, flow's final report
     - +75.9 top at 1.06 GHz, +49.7 top at 1.15 GHz
     - 0
     - +8.4, +11.8
     - 0
     - 
     - 3,463.5 tile at 1.06 GHz, 3,537.4 at 1.15 GHz (sign-off)
     - hold cells: 147 and 438 tile, 6,139 and 7,917 top
   * - ``hold-s1``
     - 5324ad4 with a slew margin of 20% in the top's repair (``SLEW_MARGIN``), 1.15 GHz
     - top
     - GDS, flow's final report
     - +46.3
     - 0
     - +5.1
     - 0
     - 
     - 
     - not taken further
   * - ``record-1.3``
     - 5324ad4, ``signoff run --record`` of the four release 1.3 configurations on ``hold-c3``'s layouts
     - both, both grades
     - full sign-off
     - +16.3 tile, +78.7 top at 1.06 GHz; +23.4 tile, +61.0 top at 1.15 GHz
     - 0
     - +8.5, +9.5 at 1.06 GHz; +10.6, +11.2 at 1.15 GHz
     - 0
     - 0
     - 3,463.5 and 3,537.4 tile
     - 18,680 and 19,465 tile
   * - ``checks-1.3``
     - 5324ad4, ``make r13-checks`` on ``hold-c3``'s layouts in the development build
     - both, both grades
     - every own check of both grades: floorplan and chain order, slicing, equivalence, shift walks, layout checks, flat timing, hand-off, hold cells; all pass
     - flat ``func`` +12.8 at 1.06 GHz, +20.5 at 1.15 GHz
     - 0
     - flat +8.3 and +11.0 at FF
     - 
     - 
     - tile utilization 54.23% and 55.38%
     - hold cells 147 and 438 tile

   * - ``release-1.3``
     - 43a9aed, ``make signoff`` from a clean checkout, release bars
     - both, both grades
     - releases 1.0 to 1.2 rebuilt and held to their hashes, both grades of release 1.3 laid out, sign-off of all four levels, every own check of both grades, both hand-off folders
     - +16.3 tile, +78.7 top at 1.06 GHz; +23.4 tile, +61.0 top at 1.15 GHz (sign-off)
     - 0
     - +8.5, +9.5 at 1.06 GHz; +10.6, +11.2 at 1.15 GHz (sign-off)
     - 0
     - 0
     - as ``record-1.3``
     - as ``record-1.3``; SIGNOFF PASS at 1.06 GHz, FAIL at 1.15 GHz on the rows of signoff/pending
   * - ``hold-trace-1.3``
     - working tree between afa969c and 76fa5a6, ``make hold-trace`` and ``make hold-trace-tile`` on release 1.3's layouts, with reruns of the top's global route
     - both, both grades
     - rerun of the repair stage, sign-off timing of traced paths
     - 
     - 
     - 
     - 
     - 
     - 
     - 1,085 and 1,013 ends under the margin at global route; 87 and 101 on calibrated estimates
   * - ``tree-1150``
     - release 1.3's 1.15 GHz tile, the tree step rerun alone
     - tile, 1.15 GHz
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 448 buffers as placed, 398 with the gates at their centroid
   * - ``hold-d1``
     - working tree after 96cff3e: electrical repair with case analysis lifted, calibrated estimates and missed-end hold repair at both levels
     - both, both grades
     - GDS, sign-off slack, electrical and tile power
     - +7.5 / +11.3 tile, +72.6 / +70.3 top
     - 0
     - +8.6 / +8.9 tile, +5.4 / +4.3 top
     - 0
     - 
     - 
     - hold cells 95 / 76 tile, 2,401 / 1,287 top; slew miss below an overloaded clock gate at 1.06 GHz
   * - ``hold-d3``
     - tiles on their own estimates, gates at their centroid at 1.15 GHz; tops with margins 70 / 45 ps setup, 18 ps hold
     - both, both grades
     - GDS, sign-off slack, electrical and tile power
     - +16.2 / +22.7 tile, +128.3 / +65.8 top
     - 0
     - +7.7 / +3.5 tile, +11.6 / +2.2 top
     - 0
     - 
     - 
     - tile 4.372 / 4.597 mW; port buffer missing on ``wgt_valid`` at 1.06 GHz
   * - ``hold-d5`` to ``hold-d7``
     - hold repaired again after routing, port buffers mended, the 1.06 GHz tile on calibrated estimates with 18 ps setup margin, port delays read again on the extracted wires
     - both, both grades
     - GDS, sign-off slack and tile power
     - +16.6 / +22.7 tile, +61.0 / +53.5 top
     - 0
     - +9.2 / +9.1 tile, +10.7 / +8.6 top
     - 0
     - 
     - 
     - tile 4.333 / 4.597 mW
   * - ``record-1.4``
     - a84fad4's configurations, ``signoff run --record`` of the four release 1.4 configurations on the layouts of ``make r14-views`` (6723ed3's flow)
     - both, both grades
     - full sign-off
     - +16.6 tile, +94.1 top at 1.06 GHz; +22.7 tile, +53.5 top at 1.15 GHz
     - 0
     - +9.2, +11.2 at 1.06 GHz; +9.1, +7.1 at 1.15 GHz
     - 0
     - 0
     - 3,457.1 and 3,511.6 tile
     - hold cells 66 and 122 tile, 1,746 and 2,599 top; FAIL at 1.06 GHz on the tile's utilization goal (since set to sign-off's own figure of release 1.3) and so the top's levels; FAIL at 1.15 GHz on the top's hold goal
   * - ``release-1.4``
     - a84fad4, ``make signoff`` from a clean checkout, release bars
     - both, both grades
     - releases 1.0 to 1.3 rebuilt and held to their hashes, both grades of release 1.4 laid out equal to ``record-1.4``, the tiles signed off; the tops' sign-offs past 28 checks when the release landed; own checks of both grades from the same checkout, all passing
     - as ``record-1.4``
     - 0
     - as ``record-1.4``
     - 0
     - 0
     - as ``record-1.4``
     - SIGNOFF PASS for both tiles under the release bars; tops running (drc, levels, goals, record) at landing; hold cells 66, 122, 1,746, 2,599
   * - ``port-corr-1.4``
     - 4766ad7's scripts on release 1.4's routed levels, timed as their final report timed them, against ``record-1.4``
     - both, both grades
     - port slack
     - 
     - 
     - 
     - 
     - 
     - 
     - largest gap among the 20 worst ports, hold and setup: tiles 1.2 and 37.3 ps, tops 6.3 and 10.3 ps
   * - ``layout-1.5a``
     - a4a8492, ``make r15-views``; tiles and tops signed off, the tops' runs stopped before drc
     - both, both grades
     - GDS, full sign-off of the tiles, sign-off slack and power of the tops
     - +17.0 / +26.3 tile, +37.2 / +47.9 top
     - 0
     - +9.6 / +8.8 tile, +6.2 / +12.7 top
     - 0
     - 0 (tiles)
     - 3,452.0 and 3,514.1 tile
     - tiles SIGNOFF PASS; the 1.06 GHz top missed its setup goal (``rst_n`` into ``fault``) and hold goal; hold cells 119, 183, 2,386, 2,686; own checks of both grades passed
   * - ``record-1.5``
     - 4766ad7, ``signoff run --record`` of the four release 1.5 configurations; the tiles are ``layout-1.5a``'s, unchanged
     - both, both grades
     - full sign-off
     - +17.0 tile, +96.2 top at 1.06 GHz; +26.3 tile, +47.8 top at 1.15 GHz
     - 0
     - +9.6, +15.7 at 1.06 GHz; +8.8, +13.9 at 1.15 GHz
     - 0
     - 0
     - 3,452.0 and 3,514.1 tile
     - SIGNOFF PASS at all four levels; hold cells 119 and 183 tile, 4,165 (over 3,069) and 2,799 top
   * - ``port-corr-1.5``
     - 4766ad7, the final reports' port tables of ``record-1.5``, and the same sessions on sign-off's extracted wires
     - both, both grades
     - port slack
     - 
     - 
     - 
     - 
     - 
     - 
     - largest gap among the 20 worst ports, hold and setup: tiles 1.3 and 4.0 ps, tops 9.0 and 8.3 ps; on sign-off's wires 0.5 and 3.6 ps
   * - ``release-1.5``
     - 00c4880, ``make release-run`` from a clean clone, release bars
     - both, both grades
     - releases 1.0 and 1.1 rebuilt, both grades of release 1.5 laid out equal to ``record-1.5`` (36 views, file for file), full sign-off of all four levels, own checks of both grades, releases 1.2 to 1.4 rebuilt and releases 1.0 to 1.4 held to their hashes; 245.5 min
     - as ``record-1.5``
     - 0
     - as ``record-1.5``
     - 0
     - 0
     - as ``record-1.5``
     - SIGNOFF PASS at all four levels under the release bars; every own check passed but the listed miss ``hold-cells-1.5`` (4,165 over 3,069)
   * - ``clock-corr-1.5``
     - 25e02d4's scripts on ``record-1.5``'s routed levels, timed on the flow's and on sign-off's extracted wires
     - both, both grades
     - register hold ends and clock arrivals
     - 
     - 
     - 
     - 
     - 
     - 
     - largest gap among the 20 worst register hold ends: tiles 1.1 and 1.3 ps, tops 10.3 and 6.1 ps; clock arrivals at the 20 latest and earliest registers: tiles within 1.7 ps, tops 8.1 to 15.8 ps
   * - ``layout-1.6a``
     - 25e02d4 with 6ae9fd5, ``make r16-views``; sign-off ``--only timing`` of the 1.06 GHz tile and ``--only slack`` of both tops
     - both, both grades
     - GDS, flow final reports, sign-off slack of three levels
     - +17.0 tile, +100.6 top at 1.06 GHz; +26.2 tile (flow), +61.6 top at 1.15 GHz
     - 0
     - +9.6, +10.3 at 1.06 GHz; +10.0 (flow), +10.7 at 1.15 GHz
     - 0
     - 
     - 
     - hold cells 118 and 182 tile, 2,504 (within 3,069) and 1,588 top; flow and sign-off within 1.1 ps in hold at the tops
   * - ``layout-1.6b``
     - 2f5edfa's flow on the sources of 23938fe (``make r16-views``), with the trial tiles of the run record
     - both, both grades
     - GDS, flow final reports, own checks
     - +29.4 tile, +127.8 top at 1.06 GHz; +33.9 tile, +61.9 top at 1.15 GHz (flow)
     - 0
     - +9.1, +10.2 at 1.06 GHz; +8.9, +3.0 at 1.15 GHz (flow)
     - 0
     - 
     - 
     - hold cells 297 and 70 tile, 1,967 and 1,817 top; ``make r16-checks`` failed on the 1.06 GHz tile's hold cells and the 1.15 GHz flat hold (+3.4 ps)
   * - ``record-1.6``
     - 2f5edfa's flow, ``layout-1.6b``'s layouts; ``signoff run --record`` of the four release 1.6 configurations at 14872ea
     - both, both grades
     - full sign-off
     - +29.5 tile, +127.2 top at 1.06 GHz; +33.8 tile, +64.4 top at 1.15 GHz
     - 0
     - +9.1, +10.0 at 1.06 GHz; +6.2, +3.4 at 1.15 GHz
     - 0
     - 0
     - 3,452.4 and 3,484.3 tile
     - SIGNOFF PASS for both tiles and the 1.06 GHz top; the 1.15 GHz top passed 29 checks and failed its hold goal alone (+3.4 ps against +9.8 ps); power 4.326, 65.29, 4.600 and 69.45 mW
   * - ``layout-1.6c``
     - ac2ef56's RTL with 2f5edfa's flow, ``make r16-views``; ``make r16-checks`` on the result
     - both, both grades
     - GDS, flow final reports, own checks
     - +26.9 tile, +134.7 top at 1.06 GHz; +31.9 tile, +53.4 top at 1.15 GHz (flow)
     - 0
     - +9.9, +10.3 at 1.06 GHz; +9.9, +10.9 at 1.15 GHz (flow)
     - 0
     - 
     - 
     - hold cells 158 and 82 tile, 1,549 and 2,945 top; ``make r16-checks`` failed on the 1.06 GHz tile's hold cells alone; flat hold at FF +8.6 and +9.9 ps
   * - ``record-1.6c``
     - ``layout-1.6c``'s layouts; ``signoff run --record`` of the four release 1.6 configurations at 2e5abc9, the 1.15 GHz top again at dec0819
     - both, both grades
     - full sign-off
     - +27.0 tile, +135.9 top at 1.06 GHz; +30.3 tile, +54.2 top at 1.15 GHz
     - 0
     - +9.9, +10.3 at 1.06 GHz; +9.9, +10.7 at 1.15 GHz
     - 0
     - 0
     - 3,444.3 and 3,498.6 tile
     - SIGNOFF PASS at all four levels (29, 29, 30 and 30 checks); the 1.15 GHz top's first run failed its goals check only on its pending row, which no longer failed; power 4.341, 65.33, 4.593 and 69.38 mW

Records of the runs that decided something:

- ``slots-16`` and ``slots-18``: :doc:`slots`
- ``trial-place``: :doc:`trial_place`
- ``tile-pass-1`` and ``tile-pass-2``: :doc:`conv_tile_first_pass`
- ``top-pass-1``: :doc:`santolina_conv_first_pass`
- ``tile-pass-3`` and ``tile-rows-294``: :doc:`conv_tile_scan_enable`
- ``top-arm-18`` to ``top-pass-2``: :doc:`santolina_conv_second_pass`
- flat timing of shift mode with every register behind a clock gate clocked: :doc:`flat_timing_shift`
- the final report of ``tile-pass-3`` against sign-off, and trial layouts of the tile: :doc:`conv_tile_timing_correlation`
- ``top-pass-3`` to ``top-row-cut``, and ``release-record``: :doc:`santolina_conv_closure`
- ``release-1.0``: :doc:`release_1_0`
- ``eco-trial-1`` to ``eco-trial-3``: :doc:`conv_tile_eco`
- ``release-1.1`` and ``signoff-1.0``: :doc:`release_1_1`
- the hand-off constraints against sign-off's port slacks: :doc:`handoff_sdc`
- ``clean-signoff``: SIGNOFF PASS for both levels and all own checks passing; the DEF and netlists of both levels equal those of ``tile-pass-3`` and ``top-pass-2``, the GDS apart from their date fields, and the recorded figures equal runs/signoff.csv
- ``grade-1`` to ``grade-3``: :doc:`grade_1150_closure`
- ``release-1.2``: :doc:`release_1_2`
- ``hold-count`` to ``hold-c3``, ``hold-s1``, ``record-1.3``, ``checks-1.3`` and ``release-1.3``: :doc:`hold_recovery`
- ``hold-trace-1.3``, ``tree-1150``, ``hold-d1`` to ``hold-d7``, ``final-1.4``, ``record-1.4`` and ``release-1.4``: :doc:`hold_repair_1_4`
- ``port-corr-1.4``, ``layout-1.5a``, ``record-1.5``, ``port-corr-1.5`` and ``release-1.5``: :doc:`release_1_5`
- ``clock-corr-1.5``, ``layout-1.6a``, ``layout-1.6b`` and ``record-1.6``: :doc:`release_1_6`
- the bench runs of the apply command before and after its repair: :doc:`apply_command`
- the core reset sweeps before and after their repair, ``layout-1.6c`` and ``record-1.6c``: :doc:`apply_core_reset`

Cell areas and counts from ``tile-pass-3`` on are those of ``make layout-checks``, without fill, decap and tap cells.

``runs/signoff.csv`` is written by the sign-off command (``signoff run --record``) from the full runs of ``release-record``, whose tile figures equal those of ``tile-pass-3``, for the 1.15 GHz grade from ``grade-3``, for release 1.3 from ``record-1.3``, for release 1.4 from ``record-1.4``, for release 1.5 from ``record-1.5``, and for release 1.6 from ``record-1.6c``; a later run's record check, and the release bars, compare its main figures with it.

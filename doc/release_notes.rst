Release notes
=============

Release 1.6
-----------

Release 1.6 repairs the register ring's apply command at both levels and lays out both grades again. An ``APPLY`` frame written without waiting for ``APPLY_STATUS`` bit 0 that passes tiles still locked for the previous apply still makes a command that waits for another ``APPLY`` frame to lock them, but that frame is now always refused, since the command is held while any ``APPLY`` frame is in the ring, and a core reset cancels a pending command whatever the tiles' locks (interface, Parameters; run record Apply command of release 1.6). Before, the locking frame often started a new command that waited for good, a late command did the same, and after a core reset both streams could stay stopped. A core reset just after the engine has taken an apply now leaves the apply taken, with every tile unlocked; before, it could end the apply with no outcome, or with every tile left locked and the host's staged writes for block 0 dropped (run record Core reset during an apply). Ports, frames, registers and the hand-off constraints are release 1.5's, and release 1.1's outline, pins and pin order hold at both levels. The flow now extracts the routed wires of its last repair, final report and views as sign-off extracts them (run record Extraction of release 1.6), and the tiles' scan ports are held to 70% of the period in functional mode, with the ring's chain 11 at 4.0 ns.

Release 1.6 has not had its release run. Its layouts, made again with the core reset repair, were signed off in ``record-1.6c`` (RTL of commit ac2ef56, configurations and bench of commit 2e5abc9), with one miss that signoff/pending lists: the 1.06 GHz tile's 158 hold cells against 147. The first layouts of release 1.6 (``record-1.6``) missed the 1.15 GHz top's hold goal (+3.4 ps against +9.8 ps) and its flat hold; the new ones meet both.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Criterion
     - 1.06 GHz
     - 1.15 GHz
   * - sign-off of the tile (``record-1.6c``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off of the top (``record-1.6c``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - release 1.1's outline, pins and pin order (``[frozen]``)
     - kept at both levels
     - kept at both levels
   * - setup and hold at sign-off against release 1.5
     - tile +27.0 and +9.9 ps (+17.0 and +9.6), top +135.9 and +10.3 ps (+96.2 and +15.7; goals +78.7 and +9.5)
     - tile +30.3 and +9.9 ps (+26.3 and +8.8; goals +17.7 and +5.0), top +54.2 and +10.7 ps (+47.8 and +13.9; goals +38.1 and +9.8)
   * - workload power at TT against release 1.5
     - tile 4.341 mW (4.323; goal 4.37), top 65.33 mW (65.43; goal 65.43)
     - tile 4.593 mW (4.613; goal 4.64), top 69.38 mW (69.56; goal 71.1)
   * - hold cells, tile and top (release 1.4's limits)
     - 158 and 1,549 (147 and 3,069)
     - 82 and 2,945 (438 and 3,958)
   * - flat timing, hold at FF in both modes (at least +8.0 ps)
     - +8.6 ps
     - +9.9 ps

Release 1.5
-----------

Release 1.5 lays out both grades again with every port timed in the flow as sign-off times it. Function, RTL, register map, chains, budgets and margins are release 1.4's, but for the 1.06 GHz top's routed hold margin, and each grade keeps its period and release 1.1's outline, pins and pin order. Release 1.4's flow took each port's reference register from the mean clock arrival of both corners together; release 1.5's repair and final report take the fast corner's register for hold and the slow corner's for setup, as sign-off does one corner at a time, and count output delays from the arrival that sign-off counts (specification, Port timing by corner). The 20 worst ports of each kind at each tile now agree with sign-off within 1.3 ps in hold and 4.0 ps in setup, against 1.2 and 37.3 ps before; the rest of the gap comes from the extraction (run record Port timing of release 1.5). The tiles' placement and clock trees are release 1.4's.

Release 1.4's tops were not signed off in a release run: in ``release-1.4`` their sign-offs were still running when the session ended, and only ``record-1.4`` signed off those layouts, which failed on levels at 1.06 GHz and on the hold goal at 1.15 GHz. Release 1.5 was signed off in its own release run, ``release-1.5`` (``make release-run`` from a clean clone of commit 00c4880, 245.5 minutes against a plan of 4 hours, run record Release run): all four levels got SIGNOFF PASS under the release bars with ``record-1.5``'s figures, every own check of both grades passed but the listed miss ``hold-cells-1.5`` (4,165 hold cells at the 1.06 GHz top against 3,069), releases 1.0 to 1.4 were rebuilt to their hashes, and the 36 views of both grades equal ``record-1.5``'s. Their hashes are in runs/release_1_5.sha256 (``make release-1.5-check``).

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Criterion
     - 1.06 GHz
     - 1.15 GHz
   * - sign-off of the tile (``record-1.5``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off of the top (``record-1.5``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - release run ``release-1.5``, release bars
     - SIGNOFF PASS for tile (30 checks) and top (31 checks); own checks passed but ``hold-cells-1.5``
     - SIGNOFF PASS for tile (30 checks) and top (31 checks); own checks passed
   * - release 1.1's outline, pins and pin order (``[frozen]``)
     - kept at both levels
     - kept at both levels
   * - setup and hold at sign-off against release 1.4
     - tile +17.0 and +9.6 ps (+16.6 and +9.2), top +96.2 and +15.7 ps (+94.1 and +11.2; goals +78.7 and +9.5)
     - tile +26.3 and +8.8 ps (+22.7 and +9.1; goals +17.7 and +5.0), top +47.8 and +13.9 ps (+53.5 and +7.1; goals +38.1 and +9.8)
   * - workload power at TT against release 1.4
     - tile 4.323 mW (4.333), top 65.43 mW (64.68)
     - tile 4.613 mW (4.597; goal 4.64), top 69.56 mW (69.09; goal 71.1)
   * - hold cells, tile and top (release 1.4's limits)
     - 119 and 4,165 (147 and 3,069)
     - 183 and 2,799 (438 and 3,958)
   * - flat timing, hold at FF in both modes (at least +8.0 ps)
     - +10.1 ps
     - +10.6 ps

Release 1.4
-----------

Release 1.4 lays out both grades again with the flow's hold and electrical repair matched to sign-off. Function, RTL, register map, clock gating, scan chain lengths and the tile's input hold budget are release 1.3's, and each grade keeps its period and release 1.1's outline, pins and pin order. The electrical repair and the final report now see the nets that the constraints hold constant (``test_mode``, and ``scan_en`` in functional mode), the top estimates its wires from the kit's extraction rules, hold repair pads only the ends that miss the margin, and hold is repaired once more on the extracted wires after routing, against port delays read on those wires as sign-off reads them (specification, Hold recovery). The tops hold 1,746 and 2,599 hold cells against release 1.3's 6,139 and 7,917, and the tiles 66 and 122 against 147 and 438 (run record Hold repair of release 1.4). The 1.15 GHz tile places its clock gates at the centroid of their registers before the tree, which took its root tree from 110 buffers to 50 and its power under release 1.2's.

Exit criteria
~~~~~~~~~~~~~

The figures come from ``record-1.4`` and from one ``make signoff`` from a clean checkout of commit a84fad4 (run ``release-1.4``), which laid out the same layouts byte for byte. When the release landed the tiles' sign-offs had passed and the tops' had passed 28 checks each with drc, levels, goals and record still running; the own checks ran from the same checkout and passed. Under the release bars a row of signoff/pending still fails the run.

.. list-table::
   :header-rows: 1

   * - Criterion
     - 1.06 GHz
     - 1.15 GHz
   * - sign-off of the tile
     - SIGNOFF PASS, 30 checks, release bars
     - SIGNOFF PASS, 30 checks, release bars
   * - sign-off of the top
     - 28 checks passed when the release landed, with drc, levels, goals and record still running in ``release-1.4``; ``record-1.4`` on the same layout passed every check but levels, which followed the tile's utilization goal since set to sign-off's own figure
     - 28 checks passed when the release landed, with drc, levels, goals and record still running in ``release-1.4``; the hold goal (+7.1 ps against +9.8 ps) is open in signoff/pending, so the release bars fail it
   * - release 1.1's outline, pins and pin order (``[frozen]``)
     - kept at both levels
     - kept at both levels
   * - setup and hold at sign-off against release 1.3
     - tile +16.6 and +9.2 ps (+16.3 and +8.5), top +94.1 and +11.2 ps (+78.7 and +9.5)
     - tile +22.7 and +9.1 ps (+23.4 and +10.6; goals +17.7 and +5.0), top +53.5 and +7.1 ps (+61.0 and +11.2; goals +38.1 and +9.8)
   * - workload power at TT against release 1.3
     - tile 4.333 mW (4.372), top 64.7 mW (66.5)
     - tile 4.597 mW (4.737; goal 4.64), top 69.1 mW (71.9; goal 71.1)
   * - hold cells, tile and top (tile no more than release 1.3's, top at most half)
     - 66 and 1,746 (147 and 6,139)
     - 122 and 2,599 (438 and 7,917)
   * - flat timing, hold at FF in both modes (at least +8.0 ps)
     - +10.2 ps
     - +8.2 ps
   * - slew, capacitance and fanout with case analysis lifted, flow's final report
     - no violation at either level
     - no violation at either level

Power by component (sign-off, TT, workload; release 1.3 in brackets), in mW. Internal, switching and leakage power add up to the total; clock power is the part of the first two drawn in the clock network.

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

The tops count each tile with its own run's power: 12 x 4.333 mW and 12 x 4.597 mW.

Changes for integration
~~~~~~~~~~~~~~~~~~~~~~~

The chains keep their numbers, clocks, ports and lengths, but their order is new at both levels, so test patterns must be generated again from the release's netlists. The hand-off constraints are unchanged. The hand-off folders are ``build/release_1_4/handoff/`` and ``build/release_1_4_1150/handoff/``.

Release 1.3
-----------

Release 1.3 lays out both grades again, at 1.06 GHz and at 1.15 GHz, with the hold padding of releases 1.1 and 1.2 taken back at its causes. Function, RTL, register map and clock gating are release 1.1's, and each grade keeps its period and release 1.1's outline, pins and pin order, so an SoC floorplan built for release 1.1 takes either grade unchanged. The scan chains of both levels now follow the clock-gate branches, and the tile counts on a hold budget of 5% of the period at its core data inputs, which the top meets with room (specification, Hold recovery). The tile's hold cells fell from 2,404 to 147 at 1.06 GHz and from 2,285 to 438 at 1.15 GHz, with the tile's hold margin back at 10 ps in both grades (run record Hold recovery of release 1.3).

Exit criteria
~~~~~~~~~~~~~

The figures come from one ``make signoff`` from a clean checkout of commit 43a9aed (run ``release-1.3``), whose sign-off figures equal those recorded by ``record-1.3``. Under the release bars a row of signoff/pending still fails, so the 1.15 GHz levels read SIGNOFF FAIL there.

.. list-table::
   :header-rows: 1

   * - Criterion
     - 1.06 GHz
     - 1.15 GHz
   * - sign-off of the tile
     - SIGNOFF PASS, 30 checks, release bars
     - SIGNOFF FAIL: power 4.74 mW against the goal of 4.64 mW (open in signoff/pending)
   * - sign-off of the top
     - SIGNOFF PASS, 31 checks, release bars
     - SIGNOFF FAIL: slew 380 ps against 320 ps on three pins of one test-mode net, power 71.9 mW against 71.1 mW
   * - release 1.1's outline, pins and pin order (``[frozen]``)
     - kept at both levels
     - kept at both levels
   * - setup and hold at sign-off against release 1.1 and 1.2
     - tile +16.3 and +8.5 ps (+13.6 and +5.2), top +78.7 and +9.5 ps (+56.9 and +8.9)
     - tile +23.4 and +10.6 ps (+17.7 and +5.0), top +61.0 and +11.2 ps (+38.1 and +9.8)
   * - tile hold margin in the flow
     - 10 ps
     - 10 ps
   * - flat timing, hold at FF in both modes (at least +8.0 ps)
     - +8.3 ps
     - +11.0 ps
   * - tile hold cells (at most 1,142)
     - 147
     - 438
   * - tile utilization (at most 57.0% and 57.66%)
     - 54.23%
     - 55.38%
   * - power on the workload at TT (at most release 1.1's and 1.2's)
     - tile 4.37 mW, top 66.5 mW
     - tile 4.74 mW, top 71.9 mW, both over
   * - residue fault patches in the tile configuration
     - 4 of 4 caught
     - 4 of 4 caught
   * - block time and verdict from the locked bench
     - 1,386 and 26 cycles
     - 1,386 and 26 cycles
   * - slicing, chains and shift walks, reset, equivalence, layout checks, hand-off
     - pass
     - pass
   * - releases 1.0, 1.1 and 1.2 still build
     - ``make release-1.0-check`` (24 views), ``make release-1.1-check`` (18) and ``make release-1.2-check`` (18) pass
     - 

Changes
~~~~~~~

- Flow: the chain order is a setting at both levels (``TILE_SCAN_ORDER``, ``TOP_SCAN_ORDER``; ``branches`` in release 1.3, bands and wedges before), as are the tile's input hold budget (``TILE_INPUT_MIN_PCT``) and the top's repair margins (``TOP_SETUP_SLACK_MARGIN`` 60 ps, ``TOP_HOLD_SLACK_MARGIN`` 12 ps). Unset, they give releases 1.0 to 1.2 byte for byte. ``make r13-views`` lays out both grades in build/release_1_3/ and build/release_1_3_1150/, and ``make r13-checks`` runs their own checks.
- Checks: ``make hold-cells`` counts a routed level's hold cells by class and holds release 1.3's tiles to at most 1,142, half of release 1.2's; flat timing asks for 8 ps of hold (``FLAT_HOLD_MIN_PS``); the tile's floorplan check holds the links between clock-gate branches to the number of branches and chains; ``make release-1.2-check`` holds the rebuilt 1.15 GHz grade of release 1.2 to the hashes of the ``release-1.2`` run.
- Sign-off: signoff/conv_tile_1_3.toml, signoff/conv_tile_1_3_1150.toml, signoff/santolina_conv_1_3.toml and signoff/santolina_conv_1_3_1150.toml (names ``conv_tile-1.3``, ``conv_tile-1.3-1150``, ``santolina_conv-1.3``, ``santolina_conv-1.3-1150``) include the locked limits, hold release 1.1's pins, pin order and outline by ``[frozen]``, run the four residue fault patches in both tile configurations, and take release 1.1's and 1.2's sign-off figures as goals for setup, hold, utilization and power.
- ``make signoff`` rebuilds every release, holds releases 1.0 to 1.2 to their hashes instead of signing them off again, and signs off both grades of release 1.3. ``make signoff-1.2`` signs off release 1.1 and the 1.15 GHz grade of release 1.2 as before.
- Test: the scan chain order changed at both levels, so test patterns must be generated again. Chain lengths are in the integration notes.

Not met and not run
~~~~~~~~~~~~~~~~~~~

- The 1.15 GHz grade is not signed off: the top's slew on three pins of the net from the inverter ``_20576_`` of ``test_mode``, which the flow never times because its constraints hold ``test_mode`` constant (no fix tried), and the power goals of tile and top, whose tile clock tree came out with 482 buffers against 413 (one layout made). All stand in signoff/pending.
- The top's hold cells from the repair at global route (tile outputs into the spine, input ports into the FIFOs) were not recovered; the top's own scan-link cells were.
- Power by component against release 1.1 and 1.2 is in the run record Hold recovery of release 1.3.

Release 1.2
-----------

Release 1.2 adds a 1.15 GHz speed grade of both levels beside the 1.06 GHz grade, which is release 1.1 unchanged. The grade is the same engine with the same function, RTL, register map, scan chains and clock gating, closed at a core period of 869.5 ps inside release 1.1's outline, pins and pin order, so an SoC floorplan built for release 1.1 takes it unchanged (specification, 1.15 GHz speed grade). It was closed by physical means alone: a new layout of both levels from synthesis at the new period, a budget of 60% of the period outside the tile for the three inputs that enable clock gates, and a tile hold margin of 8 ps (run record Closure of the 1.15 GHz grade). Its figures come from commit 78959e8, built and signed off from a clean checkout in the run ``release-1.2`` (runs/index.rst).

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result
     - Run
   * - SIGNOFF PASS at tile and top of both grades from one clean run
     - SIGNOFF PASS under the release bars: ``conv_tile`` 30 checks and ``santolina_conv`` 30 at 1.06 GHz, ``conv_tile-1150`` 29 and ``santolina_conv-1150`` 31 at 1.15 GHz
     - ``release-1.2``
   * - the grade's period
     - 0.8695 ns at both levels (goal ``period_ns``)
     - ``release-1.2``
   * - release 1.1's outline, pins and pin order kept
     - ``[frozen]`` passes at both levels of the grade
     - ``release-1.2``
   * - the slicing check on the routed tile
     - 2,558 of 2,558 sliced flops within 1 um of their sites, in both grades
     - ``release-1.2``
   * - block time at K = 576, S = 18, from the locked bench
     - 1,386 cycles against 1,395, in both grades
     - the bench checks of ``release-1.2``
   * - check verdict after the block's last accumulate
     - 26 cycles against 27, in both grades
     - the bench checks of ``release-1.2``
   * - flat timing of the hierarchy in both modes at SS and FF
     - met in both grades, every register clocked (1.15 GHz: ``func`` setup +14.3 ps at SS, hold +4.0 ps at FF)
     - the own checks of ``release-1.2``
   * - release 1.0 and 1.1 still build
     - ``make release-1.0-check`` (24 views) and ``make release-1.1-check`` (18 views) find the rebuilt views equal to their release runs'
     - ``release-1.2``

Changes
~~~~~~~

- Constraints: the core period is the variable ``CLK_PERIOD_PS`` (943 ps when unset) at both levels, and the tile's clock-gate enables take their outside share from ``TILE_GATE_OUTSIDE_PCT`` where it is set, so both grades read the same files.
- Flow: ``make grade-views`` lays out the grade in build/grade_1150/ with release 1.1's pins (read back from its final DEF) and 296 tile rows, ``make grade-checks`` runs the grade's own checks, and ``make grade-pictures`` draws its routed levels. ``make signoff`` signs off both grades side by side and runs the own checks of both.
- Sign-off: signoff/conv_tile_1150.toml and signoff/santolina_conv_1150.toml (names ``conv_tile-1150`` and ``santolina_conv-1150``) include the locked limits, with designs/grade_1150/ at 0.8695 ns, a ``[frozen]`` table against release 1.1's final DEFs and the period as a goal; runs/signoff.csv holds their rows.
- Hand-off: the grade's folder is build/grade_1150/handoff/, with its own manifest and plain SDC, checked by ``make handoff-check`` in the grade's make.
- ``scripts/timing_classes.tcl`` counts a routed level's failing setup endpoints by class.

Not run
~~~~~~~

- The four fault patches of release 1.1 are not listed in the grade's tile configuration: the grade's RTL and bench are release 1.1's, whose configuration runs them.
- The grade's tile holds +5.0 ps of hold at sign-off and +4.0 ps in flat timing at FF, thinner than release 1.1's +8.3 ps flat.
- What release 1.1 did not run, below, is still not run.

Release 1.1
-----------

Release 1.1 adds injection into each residue-checked step of the tile's requantizer. ``INJ_BIT`` codes 44 to 47 make the product, shift, zero-point or clamp check fail alone, and codes 48 to 63 change nothing (interface document, Injection). Release 1.0 could inject only into the product, which the product and shift checks catch together, so no check could be made to fail alone and the zero-point and clamp checks could not be made to fail at all, in the field or on the bench.

The change is a functional ECO on release 1.0's routed tile: 28 cells added beside their loads (nine scan flops, their decode, five inverters, a hold buffer and four XNOR flips), 56 nets routed again, and no release 1.0 cell moved, removed or resized (run record Requantizer ECO of release 1.1). The tile's pins, abstract and outline are unchanged, so the top keeps release 1.0's layout, with its GDS merged again and its Liberty written again with the ECO tile. Its figures come from commit 837c032, built and signed off from a clean checkout in the run ``release-1.1`` (runs/index.rst).

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result
     - Run
   * - SIGNOFF PASS at tile and top from one clean run
     - SIGNOFF PASS at both levels under the release bars: ``conv_tile`` 30 checks, ``santolina_conv`` 30 checks
     - ``release-1.1``
   * - the slicing check on the routed tile
     - 2,558 of 2,558 sliced flops within 1 um of their sites
     - ``release-1.1``
   * - block time of the sustained workload at K = 576, S = 18
     - 1,386 cycles against 1,395
     - the bench check of ``release-1.1`` (``+test=workload``)
   * - check verdict after the block's last accumulate
     - 26 cycles against 27
     - the bench check of ``release-1.1`` (``+test=checksum``)
   * - the ECO's own goals: no release 1.0 cell moved or removed, at most 40 cells added, setup and hold within 2 ps of release 1.0
     - 0 moved, 0 removed, 28 added; setup +13.6 ps against +14.1, hold +5.2 ps against +5.1
     - the tile's sign-off in ``release-1.1``
   * - each residue check tripped alone
     - each of four fault patches, which disable one check each, fails its own step's run and no other
     - the faults check of the tile in ``release-1.1``

Changes
~~~~~~~

- Requantizer: nine one-bit stage registers carry codes 44 to 47 with the drain, and flip the product check's predicted residue, bit 0 of the rounding sum, bit 0 of the zero-point sum or bit 0 of the clamp check's copy of the result.
- Testbench: runs ``product``, ``shift``, ``zero_point`` and ``clamp`` in place of ``residue``, and ``params`` folded into ``layer``, which keeps twelve runs. Four fault patches in tests/faults/ are checked by the sign-off command.
- Flow: eco/residue_injection.patch holds the change, and make takes it back on a copy from which the layout flow rebuilds release 1.0's databases. ``make tile-eco`` runs the ECO on the tile, ``make top-eco`` the top's GDS and views, and ``make release-1.0-check`` holds the rebuilt release 1.0 views to the hashes of its release run.
- Sign-off: signoff/conv_tile_eco.toml and signoff/santolina_conv_eco.toml are release 1.1's configurations, the tile's with a ``[frozen]`` table against release 1.0's database and the ECO's own goals; signoff/conv_tile.toml and signoff/santolina_conv.toml stay release 1.0's.

Not run
~~~~~~~

- Release 1.0 stays buildable and signable: ``make release-1.0-check`` finds its rebuilt views equal to the ``release-1.0`` run's, GDS aside, and ``make signoff-1.0`` on the build of ``release-1.1`` gave SIGNOFF PASS at both levels under the release bars again (run ``signoff-1.0``).
- The top's release 1.1 configuration has no ``[frozen]`` table, since the sign-off command refuses a start that is the final layout itself (README, Closed and open).
- What release 1.0 did not run, below, is still not run.

Release 1.0
-----------

Release 1.0 of Santolina-CONV is the hardened partition ``santolina_conv`` with its twelve copies of the hardened tile ``conv_tile``, in ASAP7 at 1.06 GHz, signed off at both levels. Its figures come from commit c09bd5a, built and signed off from a clean checkout in the run ``release-1.0`` (runs/index.rst). The RTL has been frozen since commit e75e5a8.

The release holds:

- the RTL of both levels, the reference model, the testbench and the protocol models;
- the constraints of both levels for the ``func`` and ``shift`` modes;
- the flow of both levels (synthesis, scan, floorplan, power grid, placement, clock trees, routing) and the project's own checks;
- the hand-off folder that ``make handoff`` writes: for each level GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF at each corner, and constraints for both modes with plain port delays; the tile's slicing script, its check and the site list; and ``MANIFEST.tsv`` with the size, SHA-256 and commit of each file;
- the specification, the interface, the integration notes and the design review in doc/.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result
     - Run
   * - SIGNOFF PASS at tile and top from one clean run
     - SIGNOFF PASS at both levels under the release bars: ``conv_tile`` 28 checks, ``santolina_conv`` 30 checks
     - ``release-1.0``
   * - the slicing check on the routed tile
     - 2,558 of 2,558 sliced flops within 1 um of their sites
     - ``release-1.0``
   * - block time of the sustained workload at K = 576, S = 18
     - 1,386 cycles against 1,395
     - the bench check of ``release-1.0`` (``+test=workload``)
   * - check verdict after the block's last accumulate
     - 26 cycles against 27
     - the bench check of ``release-1.0`` (``+test=checksum``)

The same run passed every own check: the four-state reset simulation, the equivalence of the placed tile and of the synthesized top with the RTL, the chain walk of the top, a shift through every chain of the placed tile and of the routed top with the routed tiles, the utilization, channel, SLVT and layer checks, flat timing of the hierarchy in both modes at SS and FF, and the hand-off folder with the check of its constraints in OpenSTA.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's sign-off configuration lists no register as retimed. Synthesis names the sequencer's eight one-bit issue registers after the top's wires that they drive, which is how the rtl check reads them (run record Closure of the top level).
- The top's row under the notch's south weight pins stops at the notch's west edge. Its top rail could get no via under the pins, and the static drop on VDD had reached 2.34% there.
- The top's abstract obstructs the L only, so the notch is free for the weight-buffer partition.
- The flat timing of shift mode clocks every register and fails on an unclocked one (run record Flat timing of shift mode).
- The tile's final report reads its constraints again on the extracted wires and times gates with two inputs on one net as sign-off does, so it tracks sign-off within the offset given in the run record Tile timing against sign-off. The tile's layout is unchanged.
- The interface gives the outcome of an ``APPLY`` frame that meets an ending lock handshake, and the testbench checks it.
- The outline is a goal of the locked limits.

Not run
~~~~~~~

- Capture cycles (``scan_en`` low with ``test_mode`` high) are not a timed mode, and no ATPG was run.
- The hand-off constraints hold the port delays of the slow corner only, and their port slacks were compared with sign-off's in ``func`` only.
- Static IR drop was analysed at the sign-off command's power corner only; no dynamic drop or electromigration analysis was run (the kit's LEF gives no current limits).
- No gate-level simulation with delays was run; the sign-off command's gate simulation runs without delays.
- Power comes from the activity of the bench's workload in a simulation without delays, so glitch power is not counted.

Open items
~~~~~~~~~~

Nothing stood in signoff/pending. The known limits and weaknesses of the current release are those of the README, section Closed and open.

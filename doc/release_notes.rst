Release notes
=============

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
-------------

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
--------------------------------

- The top's sign-off configuration lists no register as retimed. Synthesis names the sequencer's eight one-bit issue registers after the top's wires that they drive, which is how the rtl check reads them (run record Closure of the top level).
- The top's row under the notch's south weight pins stops at the notch's west edge. Its top rail could get no via under the pins, and the static drop on VDD had reached 2.34% there.
- The top's abstract obstructs the L only, so the notch is free for the weight-buffer partition.
- The flat timing of shift mode clocks every register and fails on an unclocked one (run record Flat timing of shift mode).
- The tile's final report reads its constraints again on the extracted wires and times gates with two inputs on one net as sign-off does, so it tracks sign-off within the offset given in the run record Tile timing against sign-off. The tile's layout is unchanged.
- The interface gives the outcome of an ``APPLY`` frame that meets an ending lock handshake, and the testbench checks it.
- The outline is a goal of the locked limits.

Not run
-------

- Capture cycles (``scan_en`` low with ``test_mode`` high) are not a timed mode, and no ATPG was run.
- The hand-off constraints hold the port delays of the slow corner only, and their port slacks were compared with sign-off's in ``func`` only.
- Static IR drop was analysed at the sign-off command's power corner only; no dynamic drop or electromigration analysis was run (the kit's LEF gives no current limits).
- No gate-level simulation with delays was run; the sign-off command's gate simulation runs without delays.
- Power comes from the activity of the bench's workload in a simulation without delays, so glitch power is not counted.

Open items
----------

Nothing stands in signoff/pending. The known limits and weaknesses are those of the README, section Closed and open.

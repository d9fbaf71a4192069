Trial placement
===============

Both levels were taken from a clean build of commit 6846f3b through detailed placement with ``make tile-place tile-check top-place`` (3 minutes 4 seconds on 4 threads). The tile is scan-stitched and sliced; the top uses views of this placed tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conv_tile``
     - ``santolina_conv`` (own cells)
   * - setup WNS at SS (ps)
     - +10.6
     - +32.9
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - cells
     - 17,661
     - 33,428, and 11,407 tap and end cells
   * - cell area (um2)
     - 3,314.3
     - 4,927.5
   * - utilization
     - 52.4% of the 79.92 um core
     - 22.1% of the spine and channel rows
   * - SLVT share of cells
     - 8.0%
     - 3.9%
   * - scan chains
     - 11 of at most 449 flops on ``clk``, 1 of 172 on ``ring_clk``
     - not stitched yet

From the floorplan check of the tile::

   core 79.92 x 79.92 um, cells 3314.3 um2, taps 30.3 um2, utilization 52.4%
   SLVT cells 1417 of 17661 (8.0%)
   floorplan check passed (placed)
   slicing check passed: 2558 flops within 1.0 um of their sites

The tile's tightest path runs from the weight-select register through the 512-bit weight multiplexer into the first multiplier stage, 23 stages, with 10.6 ps to spare. It is the path to watch after the clock tree, and a copy of the select register would relieve it. The top's tightest path is in the checksum lane's first multiply stage. Both levels are within the goal of -47 ps (5% of the period) at placement.

The tile outline comes from the scan netlist's area of 3,215 um2 times an assumed growth of 15% to routing, over 0.58, which gives a core of 79.92 um and a die of 82.08 um. Utilization at placement is 52.4% against the 58% target. The growth is only measured once the tile is routed, and the outline is set again then. With that tile, W is 386.64 um and the L's bounding box is 149,490 um2, below the plan's estimate of about 430 um.

Not run here: the clock trees, hold, routing, shift-mode timing and every sign-off check but the early ones.

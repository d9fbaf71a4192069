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

Records of the runs that decided something:

- ``slots-16`` and ``slots-18``: :doc:`slots`
- ``trial-place``: :doc:`trial_place`
- ``tile-pass-1`` and ``tile-pass-2``: :doc:`conv_tile_first_pass`
- ``top-pass-1``: :doc:`santolina_conv_first_pass`

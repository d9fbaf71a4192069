Integration notes
=================

Santolina-CONV is delivered as one hardened partition, ``santolina_conv``, which contains twelve placed copies of the hardened tile ``conv_tile``. The accelerator places four such partitions. This note lists what the integrator receives and what the partition expects from its surroundings.

Views
-----

``make views`` builds the hand-off views of both levels from a clean checkout into ``build/conv_tile/final/`` and ``build/santolina_conv/final/``:

.. list-table::
   :header-rows: 1

   * - View
     - ``santolina_conv``
     - ``conv_tile``
   * - layout
     - GDS
     - GDS
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty at SS, TT and FF, each written in a session with only that corner loaded
     - the same
   * - netlist
     - Verilog, with the tiles as instances of ``conv_tile``
     - Verilog
   * - parasitics
     - SPEF at each corner
     - SPEF at each corner
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

The tile's views are needed only for flat timing of the whole partition, which the integrator can run with the tile netlists and parasitics under the top (``make flat-timing`` does so).

Outline and pins
----------------

The partition is an L: a square of 386.64 um with its north-east quarter left out for the accelerator's weight-buffer partition, so 149,490.5 um2 of bounding box and 112,117.9 um2 of L. The tile is 82.08 um square. The database's die is the bounding box, and the notch carries a placement blockage and a routing obstruction over every layer that the partition uses. On M3 and M4, the layers of the weight pins on the notch edges, the obstruction stands 0.1 um inside the notch, so that it does not touch the pins. Pins lie on the partition's own edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the activation stream, the ring, ``replay_*``, ``fault``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - both notch edges, beside the notch corner
     - the weight stream
   * - south
     - the output stream

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous and each enters on the west edge. The partition builds its own trees. Both resets may be asserted asynchronously and released at any time, since each is synchronized inside. Input and output budgets are those of the specification: weights 330 ps, activations 470 ps, outputs 425 ps, replay and fault 470 ps outside the partition, and 4.0 ns for the ring.

Power
-----

The partition routes signals on M1 to M7 and has its supply mesh on M8 and M9, to be fed from flip-chip bumps about 50 um apart for each rail. Its static drop budget is 2% of the supply at its own grid and 1% inside each tile, measured from the bump sites.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The 161 chains are listed in the interface document. The scan outputs are low while ``test_mode`` is low.

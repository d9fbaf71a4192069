Integration notes
=================

Santolina-CONV is delivered as one hardened partition, ``santolina_conv``: an L-shaped block in ASAP7 that runs at 1.06 GHz (943 ps) and contains twelve placed copies of the hardened tile ``conv_tile``. The accelerator places four partitions, each with its notch against its own weight-buffer partition. Ports, frames and registers are defined in the interface document (Santolina-CONV interface). Figures in this note come from the release run ``release-1.0`` (runs/index.rst), whose figures runs/signoff.csv records, unless another run is named. Release 1.1 changes only the inside of the tile's requantizer (run record Requantizer ECO of release 1.1): the tile's pins, abstract and outline are release 1.0's byte for byte, its Liberty is written again from the ECO layout, and the partition's DEF, netlist, abstract and parasitics are release 1.0's byte for byte. Its sign-off and flat-timing figures equal release 1.0's except where ``release-1.1`` gives others: the tile's setup slack (+13.6 ps) and hold slack (+5.2 ps), flat ``func`` setup at SS (+8.0 ps), and 28 more cells in each tile.

Release 1.2 adds a 1.15 GHz speed grade (869.5 ps) of both levels, which takes release 1.1's place in the same floorplan: outline, pins, pin order and the abstract's pin shapes are release 1.1's, and the sign-off command's ``[frozen]`` check holds them at both levels. Only the layout inside each level, its timing views and its parasitics differ. Its hand-off folder is ``build/grade_1150/handoff/``, laid out like the one below, written by ``make grade-checks`` with its own manifest. Its constraints are the same files read with ``CLK_PERIOD_PS`` at 869.5; the hand-off SDC of the grade carries the resolved values, so a timer reads it without the variable. The tile's SDC gives the three clock-gate enables ``act_valid``, ``wgt_valid`` and ``wgt_wsel`` 60% of the period outside the tile in the grade (specification, Port budgets), against 70% for the other core ports. The grade's figures come from ``release-1.2`` (run record Closure of the 1.15 GHz grade).

Release 1.6 changes the RTL of the register ring's apply command at both levels, so that a blind ``APPLY`` frame that meets an ending apply and a core reset while an apply is pending end as the interface document states (Parameters, and Requests that meet). Ports, frames, registers and the hand-off constraints are release 1.5's, and bit 5 of a frame to the top's node comes back 0. Outline, pins, pin order and abstract pin shapes are release 1.1's, held at both levels by ``[frozen]``. Both levels are laid out again, with the routed wires of the flow's last repair, final report and views extracted as sign-off extracts them, so placement, clock trees and chain order are new and test patterns must be generated again from the release's netlists. Chain numbers, clocks and ports are unchanged, and the top holds the few registers of the change. The hand-off folders are ``build/release_1_6/handoff/`` and ``build/release_1_6_1150/handoff/``, written by ``make r16-checks``.

Release 1.5 lays out both grades again with the flow's port timing matched to sign-off (specification, Port timing by corner). The change is inside the flow: the hand-off constraints, outline, pins, pin order, abstract pin shapes, RTL, register map and the tile's input hold budget are release 1.4's, and the chains keep their numbers, clocks, ports and lengths. The tiles keep release 1.4's placement, clock trees and chain order; the tops were placed again and their chains follow the new placement, so the top's test patterns must be generated again from the release's netlists. The hand-off folders are ``build/release_1_5/handoff/`` and ``build/release_1_5_1150/handoff/``, written by ``make r15-checks``. At 1.15 GHz the partition's hold at its weight ports now reads +14.6 ps at sign-off and more.

Release 1.4 lays out both grades again with the flow's hold and electrical repair matched to sign-off (specification, Hold recovery). Outline, pins, pin order, abstract pin shapes, RTL, register map, the tile's input hold budget and the hand-off constraints are release 1.3's, and the chains keep their numbers, clocks, ports and lengths. Their order is new at both levels, so test patterns must be generated again from the release's netlists. The hand-off folders are ``build/release_1_4/handoff/`` and ``build/release_1_4_1150/handoff/``, written by ``make r14-checks``. At 1.15 GHz the partition's hold at its weight ports reads +7.1 ps at sign-off, within the limit but short of the release's goal of +9.8 ps (README, Closed and open).

Release 1.3 lays out both grades again with fewer hold cells (specification, Hold recovery). Each grade keeps its period and release 1.1's outline, pins, pin order and abstract pin shapes, which ``[frozen]`` holds at both levels, and the RTL and register map are release 1.1's. The scan chains are ordered anew at both levels, so test patterns must be generated again from the release's netlists. Chain numbers, clocks and ports are unchanged. In each tile, chains 12t to 12t + 9 hold 450 flops, chain 12t + 10 holds 443 and chain 12t + 11 holds 172 on ``ring_clk``. In the partition, chains 144 to 158 hold 488 flops, chain 159 holds 473 and chain 160 holds 143 on ``ring_clk``. The tile's timing views expect its core data inputs (``rst_n``, ``act_*``, ``ctl_*``, ``wgt_*``) no earlier than 5% of the period after the tile's mean clock arrival, and the partition meets that by construction and times it through the tile's views. The hand-off folders are ``build/release_1_3/handoff/`` and ``build/release_1_3_1150/handoff/``, written by ``make r13-checks``. The figures of release 1.3 come from ``record-1.3`` (run record Hold recovery of release 1.3).

.. image:: pictures/santolina_conv_floorplan.png
   :width: 480
   :alt: floorplan of the routed partition: twelve tiles in three groups around the spine, the notch in the north-east, and the pins on the west edge, the notch edges and the south edge

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff/``, one folder for each level (``conv_tile/``, ``santolina_conv/``). Below, NAME is ``conv_tile`` or ``santolina_conv``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - layout, with the twelve tiles merged into the partition's GDS
   * - ``NAME.lef``
     - abstract with the pins on their layers, every used layer obstructed (M1 to M5 over the whole tile, M1 to M9 over the L of the partition, so the notch is free) and the supply pins on M5 (tile) or M9 (partition)
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS, TT and FF
   * - ``NAME.v``
     - routed netlist, in which the partition holds the tiles as instances of ``conv_tile``
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics of the routed layout, equal at the three corners because the kit has one set of extraction rules
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of the functional and the shift mode, with plain port delays resolved at SS
   * - ``conv_tile/slicing/slicing.tcl``, ``check_slicing.tcl``, ``slicing_sites.tsv``
     - the tile's slicing script, its check and the sites of the delivered tile
   * - ``MANIFEST.tsv``
     - a line for each file with its level, view, corner or mode, size in bytes, SHA-256 and the commit it was built from

.. list-table:: Corners
   :header-rows: 1

   * - Name
     - Library corner
     - Supply, temperature
   * - ``slow``
     - SS
     - 0.63 V, 100 C
   * - ``typical``
     - TT
     - 0.70 V, 25 C
   * - ``fast``
     - FF
     - 0.77 V, 0 C

Constraints
~~~~~~~~~~~

Both modes have the same clock uncertainties, 5% derates on cells and nets (early 0.95, late 1.05), a ``BUFx2_ASAP7_75t_R`` driver on every input and 10 fF on every output. The project's own constraints count each port delay from the mean arrival of the clock at the level's port registers, which a helper of the sign-off command computes once the clock tree is built. The hand-off SDC carries those delays as plain values, written from a timed session of the routed database, so it reads in any timer without that helper. The values are those of the slow corner, where the tree is slowest; at TT and FF the mean clock arrival is earlier (in the tile 174 ps and 133 ps against 248 ps), so the hand-off SDC is for SS only. ``make handoff-check`` reads each file in OpenSTA with an empty environment, and in ``func`` its port slacks equal sign-off's within 7.4 ps, 12.5 ps on the partition's ring ports, which is the difference between the two extractions (run record Hand-off constraints).

In ``shift`` mode ``scan_en`` holds the clock gates' test enable at 1, and the kit's Liberty gives the gate's clock arc a condition that OpenSTA then reads as false, so a timer that reads the stock files leaves the registers behind every clock gate unclocked in that mode. Time ``shift`` with a copy of the libraries in which the clock gates' arcs have no condition. The tile's SDC gives every core port 70% of the period (660 ps) outside the tile and the ring ports 4.0 ns, which is what the top was built against.

Timing models
~~~~~~~~~~~~~

Each model was written from the routed database and its own extraction, in a session that had only its own corner loaded, because with several corners loaded every model takes the slow corner's clock-to-output. The session read the functional SDC without ``set_driving_cell``, whose cell the model would otherwise count into every arc. The models therefore carry the functional mode only, and ``scan_en`` and ``test_mode``, held low there by case analysis, have no arcs.

Every tile output comes from a flop and every tile input reaches its first flop through at most a load enable, so the tile's model has no arc through the tile. It holds setup and hold checks at the inputs and clock-to-output arcs at the outputs, each against ``clk`` or ``ring_clk``. The partition's model is registered in the same way, with one exception: ``rst_n`` has arcs to ``act_ready``, ``wgt_ready``, ``out_valid``, ``replay_valid`` and ``fault``, and ``ring_rst_n`` to ``ring_out_valid``, because each reset pulls its control outputs low as it is asserted. Both models carry the clock insertion to their registers:

.. list-table:: Clock insertion to the registers in the models, in ps, at 20 ps clock slew
   :header-rows: 1

   * - Model
     - Clock
     - SS
     - TT
     - FF
   * - ``conv_tile``
     - ``clk``
     - 215 to 290
     - 151 to 206
     - 115 to 159
   * - ``conv_tile``
     - ``ring_clk``
     - 137 to 154
     - 97 to 110
     - 75 to 85
   * - ``santolina_conv``
     - ``clk``
     - 389 to 491
     - 293 to 387
     - 236 to 331
   * - ``santolina_conv``
     - ``ring_clk``
     - 338 to 384
     - 258 to 300
     - 212 to 254

Slicing script
~~~~~~~~~~~~~~

Inside the tile, 2,558 flops are fixed on sites of their own before the first global placement: the 512 weight registers, the 2,016 accumulator bits and the 30 slot-sum bits. The slicing script computes these sites from the register names alone, so it needs no change after a resynthesis as long as synthesis keeps the names ``u_weights.g_buffer[*].g_channel[*].g_input[*].weight_q[*]``, ``u_accumulators.g_slot[*].g_bank[*].acc_q[*]`` and ``u_slot_sum.sum_q[*]``. It stops with ``FLW-931`` if one of these families matches no flop, which means that a name has changed and its pattern must follow it, and with ``FLW-930`` if a flop finds no free site.

After a resynthesis:

#. Run the script on the new floorplan, after the taps are placed and before global placement, with ``RESULTS_DIR`` set. The flow runs it as its hook before the first global placement. It fixes each flop at the free site nearest its column and row, and writes the sites to ``slicing_sites.tsv`` in ``RESULTS_DIR``, one line a flop.
#. Place, build the clock trees and route as usual. The flops are placed as firm, which keeps the placer from moving them.
#. Check the routed layout with ``check_slicing.tcl``, which reads the site list from ``CHECK_SITES``, the routed DEF from ``CHECK_DEF`` and the LEF files from ``CHECK_LEFS``. Every flop must lie within 1 um of its site, and the check fails on a missing flop or a larger distance. ``make tile-final`` runs it on the routed tile.

Outline and pins
----------------

The partition's die is the bounding box of the L, 149,490.5 um2, of which the L covers 112,117.9 um2. The notch is the partition's north-east quarter. It holds a placement blockage, and during layout a routing obstruction on every layer, which on M4 starts 0.1 um east of the notch's west edge and on M3 0.1 um north of its south edge, so that it does not touch the weight pins. No cell, wire or supply strap of the partition lies in the notch.

.. list-table:: Outline, in um
   :header-rows: 1

   * - Item
     - Extent
   * - die
     - (0, 0) to (386.64, 386.64)
   * - notch
     - (193.32, 193.32) to (386.64, 386.64)
   * - rows
     - (0.54, 0.54) to (386.10, 386.10), cut at the notch's west edge
   * - tile
     - 82.08 square, 10.03 um or 10.22 um apart within a group
   * - spine
     - west arm 24 um wide about y = 193.32, south arm 24 um wide about x = 193.32, 12 um arms along both notch edges

.. list-table:: Tiles (lower-left corners in um)
   :header-rows: 1

   * - Group
     - Orientation
     - Tiles
   * - north-west
     - R0
     - ``u_tile_0`` (7.104, 205.344), ``u_tile_1`` (7.104, 297.456), ``u_tile_2`` (99.216, 297.456), ``u_tile_3`` (99.216, 205.344)
   * - south-west
     - MX
     - ``u_tile_4`` (7.104, 99.240), ``u_tile_5`` (7.104, 6.936), ``u_tile_6`` (99.216, 6.936), ``u_tile_7`` (99.216, 99.240)
   * - south-east
     - R180
     - ``u_tile_8`` (297.432, 99.240), ``u_tile_9`` (297.432, 6.936), ``u_tile_10`` (205.320, 6.936), ``u_tile_11`` (205.320, 99.240)

Signal pins are 0.25 um deep and end on their edge, so those on the notch edges lie wholly outside the notch. Positions are pin centres along the edge.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Layer, spacing
     - Ports, in order along the edge
     - Span (um)
   * - west, x = 0
     - M4, 0.192 um
     - ``act_valid``, ``act_ready``, ``act_data``, ``replay_valid``, ``replay_ready``, ``replay_block``, ``fault``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - y = 182.89 to 203.63
   * - west, x = 0
     - M4, 1.056 um
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_in[80]``
     - y = 207.32 to 376.28
   * - west, x = 0
     - M4, 1.056 um
     - ``scan_out[80]``, ``scan_in[81]`` and so on to ``scan_out[160]``
     - y = 7.02 to 175.98
   * - notch west, x = 193.32
     - M4, 0.192 um
     - ``wgt_valid``, ``wgt_ready``, ``wgt_tile``, ``wgt_data[0]`` to ``wgt_data[127]``
     - y = 194.36 to 220.72
   * - notch south, y = 193.32
     - M3, 0.216 um
     - ``wgt_data[128]`` to ``wgt_data[255]``
     - x = 194.34 to 221.77
   * - south, y = 0
     - M3, 0.216 um
     - ``out_valid``, ``out_ready``, ``out_data``
     - x = 182.75 to 203.70
   * - over the L
     - M9
     - ``VDD`` and ``VSS`` straps, vertical, 1.6 um wide, every 10.8 um for each rail
     -

Placing the four engines
------------------------

The weight stream has 330 ps outside the partition in each direction. That allows a register of the weight-buffer partition just across the notch edge and a short wire, and not a route around the partition. Each of the four copies must therefore be placed with its notch facing its own weight-buffer partition, which fixes its orientation:

.. list-table::
   :header-rows: 1

   * - Orientation (DEF)
     - Notch
     - Weight pins face
     - Ports of the west edge on
     - Outputs on
   * - R0 (N)
     - north-east
     - east and north
     - west edge
     - south edge
   * - MY (FN)
     - north-west
     - west and north
     - east edge
     - south edge
   * - MX (FS)
     - south-east
     - east and south
     - west edge
     - north edge
   * - R180 (S)
     - south-west
     - west and south
     - east edge
     - north edge

For instance, four copies around a common centre take R0 in the south-west, MY in the south-east, MX in the north-west and R180 in the north-east, so that their notches form one square of 386.64 um in the middle with each engine's weight buffer in its own quarter. Pin positions and bump sites in this note are in the partition's own frame and turn with the copy.

Ports and budgets
-----------------

Every input of the streams, the replay handshake and the ring goes to a flop in the spine arm where it enters, and every such output leaves from a flop there, apart from the reset gating of the control outputs. The budgets below are the time outside the partition, signed off with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load on every port and a minimum delay of 0. They count from the mean arrival of the clock at the partition's port registers, which lie within 16.7 ps of that mean. The SoC's clock tree must therefore balance the flops on its side of each stream against the partition's clock insertion, which the timing model gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the partition
   * - ``wgt_valid``, ``wgt_tile``, ``wgt_data``, ``wgt_ready``
     - ``clk``
     - 330 ps
   * - ``act_valid``, ``act_data``, ``act_ready``
     - ``clk``
     - 470 ps
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``clk``
     - 425 ps
   * - ``replay_valid``, ``replay_block``, ``replay_ready``, ``fault``
     - ``clk``
     - 470 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 4.0 ns
   * - ``scan_in``, ``scan_out``, shift mode
     - the chain's clock
     - 4.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - one period of the reset's own clock from the pin, no hold check
   * - ``scan_in``, functional mode
     - none
     - static, bounded to 943 ps, no hold check

Both sources must be able to send a block again from its first beat when the partition asks for a replay (Santolina-CONV interface, Replay and fault).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps

The clocks are asynchronous to each other, and each enters on the west edge, from which the partition builds its own trees. ``ring_clk`` may stop and start again at any time.

``rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each is synchronized inside the partition by two flops on its own clock, so it asserts at once and releases on that clock. Two further register stages carry it to the top's registers and to the tiles, whose registers leave reset one edge after the top's. A reset must stay low for at least four edges of its own clock once that clock runs. While it is low the control outputs of its domain are low (``act_ready``, ``wgt_ready``, ``out_valid``, ``replay_valid`` and ``fault`` for ``rst_n``, ``ring_out_valid`` for ``ring_rst_n``), whether or not the clock runs, and no transfer is taken.

Each reset may be asserted alone. A core reset alone drops every block in flight and clears ``fault`` and the block numbering, keeps the ring's registers, and leaves the engine without active parameters until an apply for block 0 has been taken. A ring reset alone clears the staged registers, the counters and any pending apply, whose outcome is then lost, and keeps the active parameters. A ring reset within three core cycles of an apply with take can leave a tile with partly reset values, so the host applies again after every ring reset. A reset of one domain alone never adds a count to an event counter.

The order from power-up, or after a core reset, is:

1. Assert both resets with both clocks running, for at least four edges of each clock.
2. Release ``ring_rst_n``. The ring takes frames from the tenth ``ring_clk`` edge after it.
3. Release ``rst_n``. An apply request already pending when the core leaves reset is cancelled, so the ``APPLY`` write must follow this release.
4. Write the tiles' parameters, the depth and an apply block of 0 (``APPLY_LO`` and ``APPLY_HI``), then write ``APPLY``.
5. Read ``APPLY_STATUS`` until bit 0 falls. With bit 1 (taken) set, ``act_ready`` and ``wgt_ready`` rise. With bit 3 (cancelled) set, write ``APPLY`` again.

Test
----

``test_mode`` bypasses the reset synchronizers and enables the scan outputs. In functional use ``scan_en`` and ``test_mode`` are held low, and the scan outputs are then low. Every flop but those of the reset synchronizers is a scan flop on one of 161 chains, and no chain mixes clocks:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 12t to 12t + 10 (tile t)
     - ``clk``
     - at most 449 each
   * - 12t + 11 (tile t)
     - ``ring_clk``
     - 172
   * - 144 to 159 (partition)
     - ``clk``
     - 473 to 488 each
   * - 160 (partition)
     - ``ring_clk``
     - 143

To shift, ``scan_en`` and ``test_mode`` are held at 1 and both resets high, and both clocks run at 10 ns. Each chain shifts on the rising edges of its own clock, and a bit at ``scan_in[c]`` reaches ``scan_out[c]`` after as many edges as chain c has flops. ``scan_en`` is also the test enable of every clock gate. A shift through all 161 chains of the routed partition with the routed tiles (69,208 flops) passes in simulation (``make scan-check-top``). The constraints time the ``func`` and ``shift`` modes only, so a capture cycle (``scan_en`` low with ``test_mode`` high) has not been timed.

Power
-----

The static drop budget is 3% of each rail at 0.70 V, 21 mV. The specification gives 2% to the partition's own grid and 1% to the inside of each tile. The partition's drop is analysed with each rail fed at the bump sites, and the tile's with each rail fed at its M5 pins.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Measured, VDD
     - Measured, VSS
   * - partition grid, from the bump sites
     - 2%
     - 1.33% (9.3 mV, at ``u_tile_3``)
     - 1.27% (8.86 mV)
   * - inside a tile, from its M5 pins
     - 1%
     - 0.23% (1.62 mV)
     - 0.27% (1.90 mV)
   * - SoC, up to the bump sites
     - 0%
     -
     -

The 3% less the partition's 2% and the tile's 1% leaves nothing, so the SoC may spend none of the static budget. Every bump site must carry a bump of its rail at the nominal supply. The two levels together measured at most 1.56%, but that margin is not allotted to the SoC.

Each rail has a 16 um pad every 50 um over the L, the other rail's pads half a pitch to the east, and each pad feeds the M9 straps of its rail beneath it at four points. Pads that would reach into the notch are left out.

.. list-table:: Bump sites (pad centres in um)
   :header-rows: 1

   * - Rail
     - Sites
     - Pads
   * - ``VDD``
     - x = 18.32 + 50i for i = 0 to 7, y = 18.32 + 50j for j = 0 to 7, except where x and y are both 218.32 or more
     - 48
   * - ``VSS``
     - x = 43.32 + 50i for i = 0 to 6, y as for ``VDD``, except where x is 193.32 or more and y is 218.32 or more
     - 40

Register map
------------

The ring's frames, and the registers of the top's node and of each tile's node, are given in the interface document (Santolina-CONV interface, section Register ring, with its subsections Top node, Tile node, Parameters and Injection).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack of the partition, tiles by their models
     - +56.9 ps, +8.9 ps
   * - setup and hold slack of the tile
     - +14.1 ps, +5.1 ps
   * - flat timing of the partition with the tiles' netlists and parasitics (``make flat-timing``)
     - setup +8.6 ps at SS, hold +8.3 ps at FF
   * - power on the bench workload (K = 576) at TT
     - 68.4 mW, of which 54.0 mW in the twelve tiles, from the activity of a simulation without cell delays (no glitch power)

Known limits and open items
---------------------------

Open items are those of the README.

- The tile's setup margin is thin: +14.1 ps at sign-off and +3.3 ps in the flow's own report, and it moved by 15 to 20 ps between otherwise equal layouts.
- Flat timing of the partition runs in OpenSTA. The place-and-route tool's timer takes the inputs of each full adder as switching together in the flat design but not in the tile alone, which adds 8 to 9 ps to each adder. It read -6.3 ps on a path inside ``u_tile_9`` that OpenSTA reads as +8.6 ps.
- A capture cycle is not a timed mode (see Test).

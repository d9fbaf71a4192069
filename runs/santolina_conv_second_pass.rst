Second pass of the top level
============================

The first pass (:doc:`santolina_conv_first_pass`) ended its detailed route at 4,807 violations in the mouths of the groups' inner channels. This pass found the cause in the placement regions, reached a clean route, and ran the full sign-off on the result (``top-pass-2``). Each layout below was built on 7 or 8 threads from synthesis to global route in about two minutes, and to GDS in about three.

Channel mouths
--------------

The global route of the unchanged floorplan stopped on overflow, and named the channel between two tiles of the south-east group::

    [WARNING GRT-1285] 1801 nets must cross the edge of the area from (286.7, 160.7) to (297.5, 180.7) um,
    but at these settings the router counts 1345 tracks across it, so the route can't finish.

A count of the cells in that 10 by 82 um channel found 1,153 repair buffers (``rebuffer*``), 266 slew buffers, 112 cells of the weight input buffer and 56 of the sequencer. The hub's units were spread over every channel of the die: of the checksum lane's 2,446 cells, 438 stood in the hub and the rest in channels up to 200 um away. The arms beside them were nearly empty::

    west arm:     553.0 um2 of cells in 6,525.4 um2 (1,396 of the distribution's cells)
    south arm:    299.8 um2 in 6,525.4 um2
    hub:          747.0 um2 in 1,296.0 um2

Each group's distribution and spine stages were held by a placement region that covered half an arm, and the placer keeps every other cell out of a region. So the arms were closed to the hub's units and to every repair buffer, which could only go to the hub square, the margins and the channels.

Runs that decided the fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-arm-18``, ``top-arm-24``
     - arms 18 and 24 um, regions still over half an arm
     - global route stopped: 1,926 and 1,881 nets against 1,330 tracks at a channel mouth of the west groups
   * - ``top-soft-channels``
     - arms 12 um, soft blockages over the channels
     - placed setup -283 ps, after the tree -1,505 ps: the hub's units were pushed further away
   * - ``top-hard-channels``
     - hard blockages over the channels
     - detailed placement failed (DPL-0036, 25,922 sites short)
   * - ``top-strips-18``
     - arms 18 um, regions as strips 8 um deep along the tiles
     - placed +38.4 ps, global route +40.9 ps with no overflow, detailed route 396 violations
   * - ``top-strips-12``
     - arms 12 um (the planned outline), strips
     - placed +24.8 ps, global route +87.4 ps, detailed route 396 violations

With the strips, timing repair after placement added 1,751 buffers in place of 4,518. The 12 um arms were kept, since they met timing with more margin and keep the planned outline.

The 396 violations of both strip runs were all on the notch's edges, where the weight pins end: the routing obstruction over the notch touched every pin, and the router counts that as a short::

    violation type: Short
        bbox = (199.2600, 200.2160) - (199.2600, 200.3200) on Layer M4

On the pins' layers the obstruction now stands 0.1 um back from the edge (M4 on the west edge, M3 on the south edge), which no wire of those layers' directions can run along. The route was then clean.

Sign-off items
--------------

Three misses of the first sign-off run were mended in the same layout:

- The scan ports had no buffer, since the flow's port buffering skips ports that are constant in functional mode. The stitch script now puts a ``BUFx2`` beside every scan pin.
- Shift-mode hold missed by 80 ps at ``scan_in[149]``, because the functional constraints leave the scan inputs without a hold check. The tree hook now lifts that exception for the repair and gives every scan port the shift mode's minimum delay of 0 against its chain's clock.
- The top's 7,793 flops on ``clk`` had 15 chains (513 to 520 flops); the package now gives the top 16 chains on ``clk`` and one on ``ring_clk`` (chains 144 to 160), 473 to 488 flops each.

The sign-off command's rtl check then still failed on 2,599 registers. The cause was naming, not the layout: 61 registers of each side had no partner, because synthesis names each register after the module that holds it (``u_sequencer.issue_acc``, ``u_dist_group0.acc[1]``, ``u_checksum_lane.valid_q[0]``), while the check's reader names a register after the wire that its output drives a level up (``issue_acc``, ``dist_acc``, ``u_checksum_lane.g_digits[0].u_product.load``). Every difference came through those registers. They are listed under ``[[retimed]]`` with that reason, after which the check passed with 24 of 29,352 compare points on random runs. ``make top-equivalence`` proves the synthesized top equal to its RTL from a reset (3 minutes), and the sign-off command's equiv check proves the routed netlist equal to the synthesized one. Copied clock gates were not the cause: a layout without them failed the same 2,599 registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-pass-1``
     - ``top-pass-2``
   * - stage reached
     - GDS, detailed route not clean
     - GDS and views
   * - setup WNS at the slow corner, global route / routed (ps)
     - +8.4 / not extracted
     - +87.4 / +93.6
   * - hold WNS at the slow / fast corner, routed (ps)
     - +22.4 / +8.0 (global route)
     - +24.4 / +10.1
   * - global route overflow
     - 1 gcell edge
     - 0 (142 tracks over the adjusted capacity, none short of tracks)
   * - detailed route violations
     - 4,807
     - 0
   * - own cells, counted without fill and taps
     - 46,112
     - 37,074
   * - utilization of the free area
     - 
     - 18.7%

Flat timing of the hierarchy (``make flat-timing``) first read setup -6.3 ps at the slow corner in functional mode, on a path inside ``u_tile_9`` (requantizer, ``quotient_8[0]`` to ``offset_sum_9[45]``) that has +38.0 ps in the tile alone. The place-and-route tool's timer, in which the check first ran, takes the inputs of each full adder as switching together in the flat design but not in the tile alone, which adds 8 to 9 ps to each adder; without that model the path reads +8.5 ps. The check now runs in OpenSTA, the sign-off command's timer:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - SS
     - +8.6
     - +22.3
   * - ``func``
     - FF
     - +259.9
     - +8.3
   * - ``shift``
     - SS
     - +5,079.7
     - +24.3
   * - ``shift``
     - FF
     - +5,390.2
     - +10.2

Every loaded driver carries parasitics (964 outputs that drive nothing are counted apart). The check was seen to fail with the clock at 900 ps (setup -34.4 ps) and with one tile's parasitics left out (22,961 unannotated drivers). Hold inside the tiles reads the same flat as in the tile alone.

Sign-off
--------

``signoff run signoff/santolina_conv.toml -j 8 --record`` on this layout, after the tile's own run had passed (41 minutes; the drc deck ended last, at 35), some lines of its report::

    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  rtl          7 of 7 items passed, 558 s
    PASS  ir           2 of 2 items passed, 611 s
    PASS  drc          3 of 3 items passed, 2126 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS santolina_conv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +99.7 ps (``u_spine_group1`` to ``u_verdict.pair_q[3][29]``) and hold +9.0 ps. The static drop is 1.32% on VDD (9.27 mV, at ``u_tile_3``) and 1.27% on VSS against 2%; the first pass's 2.26% had its peak at repair buffers in a channel mouth, which this layout no longer holds. The 790 port registers on ``clk`` lie within 12.4 ps of the mean clock arrival, against 47.2 ps.

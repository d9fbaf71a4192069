Requantizer ECO of release 1.1
==============================

Release 1.0's tile could inject an error only into the requantizer's product, which fails the product check and the shift check together, so the shift, zero-point and clamp checks could never be made to fail alone (design review, D5). Release 1.1 adds injection codes 44 to 47, one for each checked step (specification, Injection into the requantizer). The change was made as a functional ECO on the routed and signed-off release 1.0 tile. The top's layout is release 1.0's, with the ECO tile's views.

The ECO
-------

``make tile-eco`` runs eco/conv_tile_eco.tcl on release 1.0's final tile database, which make rebuilds from release 1.0's sources (the change in eco/residue_injection.patch taken back on a copy). The script finds every object by name: the nine stage registers that it reads or flips, the clock leaf and scan enable of the nearest register of each new flag's own stage, the scan link that leaves ``flip_5``, and the load of ``expected_6[0]`` that feeds the product compare rather than ``expected_7[0]``. It adds 28 cells, locks every release 1.0 cell, legalizes the new cells next to their loads, destroys the wires of the nets whose pins changed and routes them again by incremental global and detailed routing, puts back the fill cells that nothing new covers and fills the gaps. The flow's final report and GDS merge then run on the result as the flow variant ``eco``, and the views as for release 1.0. The whole stage takes about 20 s.

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
     - Place (um)
   * - ``eco_code_inv_0`` to ``_2``, ``eco_flip_high_nor``, ``eco_flip_group_and``, ``eco_check_decode``, ``eco_round_decode``, ``eco_zero_decode``, ``eco_clamp_decode``
     - decode of codes 44 to 47 from ``flip_5`` and ``flip_bit_5`` (3 INVx1, NOR3x1, 5 AND3x1)
     - beside ``flip_5``, x 46.5 to 48.3, y 66.2 to 68.3
   * - ``u_requantizer.check_flip_6``, ``round_flip_6``
     - flags of codes 44 and 45, stage 6
     - (46.5, 68.6) beside ``expected_6[0]``; (48.0, 41.9) beside ``round_6[43]``
   * - ``zero_flip_6`` to ``_8``, ``clamp_flip_6`` to ``_9``, with 5 INVx1 between them
     - flags of codes 46 and 47, stages 6 to 9
     - x 61.3 to 66.5, y 26.5 to 44.8, each beside a register of its own stage
   * - ``eco_clamp_flip_9_hold``
     - BUFx2 on the scan link into ``clamp_flip_9``
     - (65.3, 27.0)
   * - ``eco_expected_6_flip``, ``eco_total_7_flip``, ``eco_offset_sum_9_flip``, ``eco_result_10_flip``
     - XNOR2x1 flips into the product compare and the D pins of ``total_7[0]``, ``offset_sum_9[0]`` and ``result_10[0]``
     - beside the register that each feeds

The nine flags are scan flops stitched into the chain between ``flip_5`` and ``flip_bit_5[4]``, chain 10 on ``clk``, which grows from 444 to 453 flops. Of the 20,257 fill cells, 53 under the new cells were not put back and the gaps took new fill.

The script routed 50 nets again: the 28 new ones and 22 whose pins changed (the D nets of the three flipped registers, the output nets of ``expected_6[0]``, ``flip_5`` and the six ``flip_bit_5`` registers, five clock leaves and six scan-enable nets that gained pins). The detailed router also moved the wires of six neighbouring nets (``_00604_``, ``_05350_``, ``_05481_``, ``net1105``, ``scan_en_1_12``, ``scan_en_1_33``), so the DEF differs from release 1.0's in 56 nets.

The flips sit where the release's timing left slack. At release 1.0's sign-off layout, timed with the project's constraints and the extracted wires at SS, the registers that take them had this much setup slack at their D pins, against +14.1 ps on the tile's worst path:

.. list-table::
   :header-rows: 1

   * - Register
     - Code
     - Setup slack at D, release 1.0
   * - ``product_fail_7`` (the flip is on ``expected_6[0]``'s side of the compare, which arrives from a register, not on the residue tree's side)
     - 44
     - +71 ps
   * - ``total_7[0]``
     - 45
     - +555 ps
   * - ``offset_sum_9[0]``
     - 46
     - +703 ps
   * - ``result_10[0]``
     - 47
     - +308 ps
   * - ``flip_5``, ``flip_bit_5[0]``, whose outputs feed the decode
     - 
     - +494 ps, +771 ps

.. image:: ../doc/pictures/conv_tile_eco.png
   :width: 420
   :alt: the routed tile with the 28 cells of the ECO marked in the requantizer, right of the middle

.. image:: ../doc/pictures/conv_tile_eco_zoom.png
   :width: 420
   :alt: the requantizer's region with the new cells marked

Runs
----

``eco-trial-1`` placed each flag beside the register that it flips, as the plan first said, and was laid out and routed without violations but not signed off: the review of the plan showed that the flag's clock leaf was then ambiguous (design review, E1). ``eco-trial-2`` puts each flag beside a register of its own stage. Its sign-off (timing, layout and logic checks) left hold at 3.2 ps at FF, against 5.1 ps in release 1.0, on the scan link from ``clamp_flip_8`` into ``clamp_flip_9``:

::

    u_requantizer.clamp_flip_8$_DFF_P_/CLK    0.1137  (stage 8 leaf)
    u_requantizer.clamp_flip_9$_DFF_P_/SI     0.1553  data arrival
    u_requantizer.clamp_flip_9$_DFF_P_/CLK    0.1442  (stage 9 leaf)
                                               0.0032  slack (MET)

The stage 9 leaf takes the clock 31 ps after the stage 8 leaf. The other new links kept at least 11.5 ps. ``eco-trial-3`` adds one BUFx2 on that link, and its sign-off reads the release 1.0 hold figure again.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.0
     - ``eco-trial-2``
     - ``eco-trial-3``
   * - setup slack, SS / TT / FF
     - +14.1 / +88.6 / +127.0 ps
     - +13.6 / +88.6 / +127.0 ps
     - +13.6 / +88.6 / +127.0 ps
   * - hold slack, SS / TT / FF
     - +17.6 / +8.4 / +5.1 ps
     - +17.5 / +8.5 / +3.2 ps
     - +17.5 / +8.5 / +5.2 ps
   * - placed cells
     - 20,788
     - 20,815
     - 20,816
   * - cell area
     - 3,636.2 um2
     - 3,641.1 um2
     - 3,641.2 um2
   * - static drop, VSS
     - 0.27%
     - 0.27%
     - 0.27%
   * - power on the workload
     - 4.50 mW
     - 4.50 mW
     - 4.50 mW

The worst setup path is still release 1.0's, ``u_requantizer.offset_sum_9[22]`` to ``sum_residue_10[2]``, whose cells the change does not touch. Its launch clock leaf, ``clkbuf_leaf_1__05180_`` of stage 9, took ``clamp_flip_9`` as a 26th sink (13.86 to 14.37 fF), which delays the launch by 0.4 ps and the clock-to-output by 0.3 ps, so the path's slack fell from +14.1 to +13.6 ps:

::

         25   13.8648    0.0287    0.0551    0.2685 ^ clkbuf_leaf_1__05180_/Y (BUFx12_ASAP7_75t_R)   release 1.0
         26   14.3718    0.0294    0.0555    0.2689 ^ clkbuf_leaf_1__05180_/Y (BUFx12_ASAP7_75t_R)   release 1.1

The ``[frozen]`` table of the tile's release 1.1 configuration keeps pins, pin order, outline, placement and clock tree against release 1.0's final DEF, with the nine flags excepted as new clock sinks. It reads cells_added 28, cells_moved 0, cells_removed 0, cells_resized 0 and nets_rerouted 56. The equiv check proves the ECO's netlist against a synthesis of the 1.1 RTL, and the rtl check against the 1.1 RTL, in which 519 of 15,397 compare points (partial products of ``u_multipliers``) rest on the random runs, as in release 1.0. The slicing check still finds all 2,558 sliced flops within 1 um of their sites.

The change's own goals in that configuration are no release 1.0 cell moved or removed, at most 40 cells added (the plan's 27 and room for hold buffers), and setup and hold within 2 ps of release 1.0 (at least +12.1 and +3.1 ps). ``eco-trial-3`` meets all of them.

Tests
-----

The bench has a run for each step (``product``, ``shift``, ``zero_point``, ``clamp``), each with four blocks of its code and one of inert codes 48 to 63. The four fault patches of the tile's configuration each disable one check, and each makes exactly its own step's run fail ("block 0 leaves after 0 rejects, 1 planned"), so each code is seen by its own check alone. The mutant check draws again from the changed requantizer, and its new draw no longer holds the disabled shift check; the fault patch ``no_shift_check`` shows that the ``shift`` run catches it. Every requantizer mutant of the new draw is caught, among them ``check_flip_6`` stuck at 0 (by ``product``) and ``flip_5`` stuck at 0 in the decode of code 45 (by ``shift``). A shift through every chain passes on the ECO tile (5,115 flops) and at the top with the ECO tiles (69,316 flops).

The top
-------

The tile's pins, abstract and outline are unchanged (its LEF equals release 1.0's byte for byte), so the top keeps release 1.0's database. Its GDS is merged again with the ECO tile's, and its timing views are written again with the ECO tile's Liberty. The sign-off command refuses a ``[frozen]`` table whose start is the final layout itself, which the top's is, so the top's release 1.1 configuration has none. ``make release-1.0-check`` holds the top's DEF, netlist, abstract and parasitics, and the rebuilt release 1.0 views of both levels, to the hashes of the ``release-1.0`` run (runs/release_1_0.sha256, taken from that run's hand-off manifest and its final DEFs).

Flat timing of the hierarchy with the ECO tiles (``eco-trial-3``):

::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated     unloaded    unclocked     failures
    func   slow            8.0          0.0         22.3          0.0            0          961            0            0
    func   fast          238.2          0.0          8.3          0.0            0          961            0            0
    shift  slow         4999.6          0.0         22.3          0.0            0          961            0            0
    shift  fast         5369.2          0.0          8.3          0.0            0          961            0            0

Release 1.0 read +8.6 ps of setup at SS; the rest is unchanged.

Not checked
-----------

The bench does not reset either domain while an arming of codes 44 to 47 waits, and does not arm an entry whose drain is already in the requantizer. The output byte of a changed entry cannot be seen, since its block never leaves.

Closure of the top level
========================

The top was signed off in ``top-pass-2`` with a ``[[retimed]]`` entry for 61 registers that no step moves. This record covers the runs that removed it, the static drop that the new layout then missed, and the fix that the release is built from.

Register names
--------------

Without the entry, the rtl check on the layout of ``top-pass-2`` failed::

    FAIL  rtl          4 of 6 items passed, 90 s
        fail registers: 2599 of 7890 registers' next states differ from the RTL: u_checksum_lane.first_q[0], ...
        note: 61 registers of the RTL have no partner: u_checksum_lane.u_sum.load, u_checksum_lane.u_total.load, ...
        note: 61 registers of the final netlist have no partner: u_checksum_lane.valid_q[0], ...

The check reads the RTL flat and names a register after a wire that copies it, and for the sequencer's one-bit issue registers that is the top's wire (``issue_acc``), while synthesis keeps the module's name (``u_sequencer.issue_acc``). The distribution's last stages (``dist_*``) and the checksum lane's valid bits were unpaired only behind them. Copies of the routed DEF with instances renamed told the causes apart, each with the rtl check alone:

.. list-table::
   :header-rows: 1

   * - Renamed in the DEF
     - rtl check
   * - none
     - fail, 2,599 registers unpaired
   * - the 8 issue registers, ``dist_*`` after the top's wires, the lane's 4 valid bits after the load pins that they drive
     - fail, 16 ``dist_*`` registers differ: the top's unpacked arrays are read with element 0 at the highest index
   * - the 8 issue registers and the lane's 4 valid bits
     - pass, 7 of 7 items
   * - the 8 issue registers alone
     - pass, 7 of 7 items

Synthesis now names the eight issue registers after the top's wires (flow/santolina_conv/register_names.txt). The top's netlist is otherwise the same cell for cell, and the tile's is unchanged byte for byte. The rtl check then passes with no entry, and 24 of 28,308 compare points (``u_checksum_lane.u_total.q[39]`` to ``[62]``, the top of the lane's sum) rest on its random runs, as they did before.

``top-pass-3``
--------------

The renamed top was built again on the unchanged tile and signed off with every own check (``make signoff`` at commit 12180cc in a working build). The tile passed again with the figures of ``tile-pass-3``. The top passed 28 checks and failed one::

    FAIL  ir           1 of 2 items passed, 574 s
        fail drop/VDD: 2.3357 % (at most 2), 16.3 mV at clkbuf_leaf_101_clk (208.899, 193.05)

Every cell of the worst drop lay on the rail at y = 193.05 um, between x = 204 and 211 um, just east of the notch corner: input buffers of the weight pins, their hold buffers and a clock buffer. That rail is the top rail of the row below the notch's south edge, and the weight pins of that edge lie on M3 just above it (y = 193.07 to 193.32 um, x = 194.34 to 221.77 um). The grid's via stacks from the rail to M5 would touch the pins, so they were dropped there. In the final DEF the rail at 193.05 has vias at x = 180.4, 185.8 and 191.2 um and then none before 223.6 um, while the rail below it, at 192.51, has one every 5.4 um. The cells of that row drew their current through 30 um of a rail 18 nm wide. In ``top-pass-2`` the same rail had been unfed, but its cells had been placed elsewhere.

All other checks passed: setup +77.1 ps, hold +9.7 ps, and the own checks, flat timing included (``func`` setup +8.6 ps at SS, hold +8.3 ps at FF).

Fix
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-row-blockage``
     - placement blockage over the row above it, which has no sites east of the corner
     - no effect on that rail, new placement: drop 2.67% at ``clkbuf_8_18__f_clk`` (213.46, 193.05), and port registers 63.5 ps from the mean arrival (74 of 790 over 47.2 ps)
   * - ``top-row-blockage-2``
     - placement blockage over the row itself, under the pins and 1.5 um beyond
     - detailed placement failed: a tap cell of that row lay under the blockage (DPL-9532, DPL-0033)
   * - ``top-row-cut``
     - the row stops at the notch's west edge, like the row above it
     - drop 1.19% on VDD and 0.95% on VSS; setup +56.9 ps, hold +8.9 ps; placement, electrical, slack, routing and clocks pass

The rows of the floorplan script now stop at the notch's west edge for the two rows under the notch's south edge. The release is built from this layout.

Stale copies
------------

The first reading of ``top-row-cut`` showed port skew equal to that of ``top-row-blockage`` to the tenth of a picosecond. The final DEF in ``final/`` was still the one of the earlier trial, while the GDS and netlist beside it were new: the results folder's DEF and netlist have no recipe of their own, and make kept their old dates after a new final database. The copies into ``final/`` now depend on the final database too, and the figures above are from the correct DEF. A build from a clean checkout is not affected, since every file is new there.

Not checked
-----------

The trial layouts got only the placement, electrical, slack, routing, clocks and ir checks, with the ir check alone. The full sign-off of the ``top-row-cut`` layout (commit 6894f75, recorded in runs/signoff.csv) passed all 29 checks, and read the drop as 1.33% on VDD (9.3 mV at ``u_tile_3``, away from the notch) and 1.27% on VSS. The trial's 1.19% came from the ir check run with only the five others above; why the two runs of the same layout differ was not examined. The release run ``release-1.0`` in runs/index.rst repeats it from a clean checkout.

Flat timing in shift mode
=========================

``make flat-timing`` times the top with its twelve tiles flat in OpenSTA, in both modes at SS and FF, from the routed netlists and parasitics of both levels. The flat design holds 69,212 edge-triggered registers (5,106 in each tile and 7,940 in the top's own logic) and 1,812 clock gates (129 ``ICGx1`` cells in each tile and 264 in the top), and most registers are clocked through a gate. This record covers a routed build of both levels whose functional figures equal those of ``top-pass-2``, timed at commit 1139e6a with the changes below in the work tree.

Cause
-----

In shift mode the constraints hold ``scan_en`` at 1, and ``scan_en`` drives the test enable (SE) of every clock gate. The kit's Liberty gives each gate two falling arcs from CLK to GCLK, one under ``when : "(ENA) + (!ENA * SE)"`` and one under ``when : "(!ENA * !SE)"``, beside an arc without a condition. With SE held at 1, OpenSTA passed only the falling edge through the gate. At the clock pin of a gated register the rise of ``clk`` had no arrival (``arrival_max_rise`` read ``-INF``) while the fall arrived, so the register took part in no setup or hold check. The run still passed, since the script only read the worst slack of the paths that were left.

With the stock Liberty, 66,114 of the 69,212 registers had no rising clock in shift mode, and 7,013 of the 140,515 timing endpoints had a setup path. Functional mode was not affected. The shift figures of the flat timing table in *Second pass of the top level* (Results) therefore covered only the ungated registers and the ports.

The stock Liberty also moved the shift mode's port budgets. The constraints count them from the mean clock arrival at the registers, and with the gated registers unclocked that mean was taken over the rest. The flat run's resolved budgets referred the core ports to ``u_spine_group2.g_tile[2].sum_data[1][7]`` at SS, and with every register clocked they refer to ``u_wgt_fifo.g_entry[0].u_entry.q[144]``, as in functional mode (at FF likewise). In the tile timed alone at SS, shift hold read +2.4 ps on the port path ``ctl_rel`` to ``u_control.release_valid`` with the stock Liberty, and +18.5 ps with every register clocked.

Fix
---

Flat timing now reads a copy of each sequential library (SEQ of RVT, LVT and SLVT at SS and FF) from ``build/flat_timing/libs/``. A make rule writes the copy from the kit's file, plain or gzipped, with ``scripts/flat_timing_lib.sh``. It removes the ``when`` lines of the timing groups inside the ``ICG*`` cells and nothing else, then compares the copy with the kit's file and refuses it if no line was removed, if a line was added or changed, or if a removed line is not a ``when`` line inside a clock gate. Each of the six copies lost 80 lines (eight in each of the ten gate cells: the two GCLK arcs, the two pulse width checks on CLK and the setup and hold checks of ENA and SE). The conditions on power groups stay. The rule was seen to refuse a copy that removed ``when`` lines from the flops as well, one that removed nothing, and one that changed the area of the gates.

After the constraints are read, ``scripts/flat_timing.tcl`` finds the active edge of every edge-triggered register from its cell's clock-to-output arcs and fails the run if that edge has no arrival at the register's clock pin. The count goes into the summary as ``unclocked_registers``, and the names into ``unclocked.txt``. No register of this design is held unclocked on purpose, so the check has no exceptions. The summary also counts the endpoints that have a setup and a hold path.

With the stock Liberty put back (``make flat-timing 'FLAT_LIBS_slow=$(ASAP7_SS_LIBS)' 'FLAT_LIBS_fast=$(ASAP7_FF_LIBS)'``), both shift runs failed and both functional runs passed::

    FLAT TIMING FAILED: 66114 of 69212 register clock pins see no active clock edge, among them
    u_act_fifo.g_entry[0].u_entry.q[0]$_DFF_P_/CLK, u_act_fifo.g_entry[0].u_entry.q[10]$_DFF_P_/CLK, ...
    flat timing shift fast: FAIL

Results
-------

``make -j4 flat-timing`` with the copies passed::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated     unloaded    unclocked     failures
    func   slow            8.6          0.0         22.3          0.0            0          964            0            0
    func   fast          259.9          0.0          8.3          0.0            0          964            0            0
    shift  slow         5079.7          0.0         22.3          0.0            0          964            0            0
    shift  fast         5386.9          0.0          8.3          0.0            0          964            0            0
    flat-timing: pass

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Liberty
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Unclocked registers
     - Endpoints with a setup path
     - Endpoints with a hold path
   * - ``func``
     - SS
     - stock and copy
     - +8.6
     - +22.3
     - 0
     - 140,330
     - 139,925
   * - ``func``
     - FF
     - stock and copy
     - +259.9
     - +8.3
     - 0
     - 140,330
     - 139,925
   * - ``shift``
     - SS
     - stock
     - +5,079.7
     - +24.3
     - 66,114
     - 7,013
     - 6,927
   * - ``shift``
     - SS
     - copy
     - +5,079.7
     - +22.3
     - 0
     - 140,489
     - 140,247
   * - ``shift``
     - FF
     - stock
     - +5,390.2
     - +10.2
     - 66,114
     - 7,013
     - 6,927
   * - ``shift``
     - FF
     - copy
     - +5,386.9
     - +8.3
     - 0
     - 140,489
     - 140,247

Every total negative slack is 0 and every run has 140,515 endpoints. The functional figures are the same with either Liberty. No shift path fails. The worst shift hold paths are scan shifts inside the tiles between gated registers, the same as in functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Start
     - End
     - Hold slack (ps)
   * - SS
     - ``u_tile_10/u_control.activations[2]$_DFF_P_``
     - ``u_tile_10/u_multipliers.products[48]$_DFF_P_/SI``
     - +22.3
   * - FF
     - ``u_tile_0/u_slot_sum.read_q[10]$_DFF_P_``
     - ``u_tile_0/u_accumulators.g_slot[10].g_bank[1].acc_q[1]$_DFF_P_/SI``
     - +8.3

The same path in other tiles follows at the same slack. The FF path runs through the gates ``u_slot_sum.u_read_gate.u_icg`` and ``u_accumulators.g_slot[10].u_gate.u_icg``. The worst shift hold with the stock Liberty (+10.2 ps at FF, ``u_verdict.pair_q[0][11]`` to ``u_verdict.pair_q[1][10]``) lies between two registers of the top that no gate clocks.

In the shift run at FF, 268 endpoints still have no hold path and 26 of them no setup path either. The 242 with a setup path are registers that take data across the two clocks (the synchronizers' first stages, and ``u_parameters.inject_entry`` and ``inject_bit`` in each tile) and the pins of the two reset synchronizers, which the constraints take out of hold. The other 26 are the ``SN`` outputs of two ``FAx1`` full adders in each tile and the ``B2`` inputs of two ``OA222x2`` cells in the top (``_20709_`` and ``_20713_``), which OpenSTA lists as endpoints. They were not looked into further.

The four runs took 223 to 245 s each, side by side on four threads (246 s for the target). Before the change, run two at a time, a shift run took 155 s and a functional run 187 s. Each Liberty copy takes under 0.1 s.

Not checked
-----------

- The sign-off command's own shift timing was not run on this build.
- The flow's timing, the tile's timing models and the hand-off constraints of shift mode are written from the stock Liberty, so their shift-mode port budgets may come from the same partial mean. They were not examined.
- The register check covers edge-triggered registers. The design has no latch outside the clock gates, which OpenSTA does not count as registers.
- The tile timed alone (``FLAT_TOP=conv_tile FLAT_INSTANCES=``) was run in shift mode at SS only.

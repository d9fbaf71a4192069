Hand-off constraints
====================

The constraints of both levels count every port delay from the mean clock arrival at the level's registers, through procedures of the sign-off command that each SDC sources. An integrator's timer has no such procedures, so ``make handoff`` writes, for each level and mode, a copy of the constraints in which every port delay is a plain value against the clock edge. The copy is written from a session of the routed database with the flow's parasitics at SS (``flow/common/handoff_sdc.tcl``): the constraints are read with the tree built, written out again, and each delay that names a reference pin gets that pin's clock arrival on the delay's own side, early for ``-min`` and late for ``-max``, added for an input and taken off for an output. ``make handoff`` collects these with the views of both levels and the slicing script into ``build/handoff/``, with ``MANIFEST.tsv``.

This record covers the build of commit 75b5e7c with the hand-off changes in the work tree (``75b5e7c2cb2a...-dirty`` in the manifest). On that built tree ``make handoff`` took 9.3 s, and 1.9 s when nothing had changed. ``make -j4 handoff-check`` takes 28 s.

Plain session
-------------

``make handoff-check`` reads each hand-off SDC with the hand-off netlist, SPEF at SS and Liberty (for the top, the tile's own at SS) in OpenSTA, started with an empty environment::

    env -i PATH=/usr/bin:/usr/local/bin sta -no_init -exit build/handoff_check/santolina_conv_func_handoff.tcl

The generated script sets the file names and sources ``scripts/check_handoff_sdc.tcl``, which fails if the file holds a ``source`` or ``proc`` command, if ``at_mean_arrival`` or ``mean_clock_arrival`` exists before or after the file is read, or if the constraints that the timer writes back differ from the file by more than 0.001 ps in any value. All four runs passed::

    clocks             2
    uncertainties      4
    derates            2
    case analysis      2
    exceptions        13
    input delays     674
    output delays    252
    hand-off check passed: build/handoff/santolina_conv/santolina_conv_func.sdc reads without the sign-off procedures, 25 port group slacks in build/handoff_check/santolina_conv_func_handoff.tsv

Each of the four runs was repeated under ``strace -f -e trace=execve,open,openat,stat,access,readlink``. No call named a path under ``/opt/signoff``, ``sta`` started with one variable in its environment, and besides the system's libraries and Tcl's own init files it read only the kit's Liberty, the hand-off files, the generated script and ``scripts/check_handoff_sdc.tcl``.

Port slacks at SS
-----------------

The table gives the worst slack in ps of each port group in mode ``func``, taken as sign-off takes its own: the worst path to every endpoint, where an input counts if it starts that path. A group is the port name up to its first underscore, or its second for the ring ports. The sign-off column is from ``build/signoff/NAME/timing/func/SS/sta.tsv``. The hand-off SDC was timed once with the hand-off SPEF and once with the sign-off command's own extraction (``make handoff-check HANDOFF_CHECK_PARASITICS=signoff``).

``conv_tile``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Setup, sign-off
     - Setup, hand-off SPEF
     - Setup, sign-off SPEF
     - Hold, sign-off
     - Hold, hand-off SPEF
     - Hold, sign-off SPEF

   * - ``act_*``
     - input
     - +57.7
     - +55.5
     - +55.0
     - +23.3
     - +23.6
     - +25.3
   * - ``ctl_*``
     - input
     - +62.5
     - +60.6
     - +59.8
     - +17.6
     - +18.4
     - +19.6
   * - ``ring_in_*``
     - input
     - +5136.8
     - +5132.7
     - +5137.6
     - +32.8
     - +36.0
     - +34.0
   * - ``ring_rst_n``
     - input
     - +5555.6
     - +5555.2
     - +5556.5
     - +37.3
     - +39.7
     - +38.5
   * - ``rst_n``
     - input
     - +93.4
     - +93.2
     - +90.7
     - +22.5
     - +21.7
     - +24.5
   * - ``scan_in``
     - input
     - +52.3
     - +51.0
     - +49.7
     - +38.9
     - +40.9
     - +40.1
   * - ``wgt_*``
     - input
     - +15.2
     - +13.2
     - +12.5
     - +37.6
     - +37.9
     - +39.7
   * - ``out_*``
     - output
     - +110.2
     - +109.0
     - +112.9
     - +89.9
     - +90.6
     - +87.9
   * - ``res_*``
     - output
     - +117.5
     - +116.3
     - +120.1
     - +99.7
     - +101.1
     - +97.6
   * - ``ring_out_*``
     - output
     - +5457.8
     - +5456.1
     - +5456.9
     - +149.3
     - +149.6
     - +148.1
   * - ``scan_out``
     - output
     - +85.4
     - +84.7
     - +88.1
     - +85.0
     - +85.6
     - +83.0
   * - ``sum_*``
     - output
     - +104.1
     - +102.2
     - +106.8
     - +88.7
     - +89.5
     - +86.7

``santolina_conv``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Setup, sign-off
     - Setup, hand-off SPEF
     - Setup, sign-off SPEF
     - Hold, sign-off
     - Hold, hand-off SPEF
     - Hold, sign-off SPEF

   * - ``act_*``
     - input
     - +110.2
     - +108.7
     - +115.6
     - +24.5
     - +26.1
     - +19.6
   * - ``out_*``
     - input
     - +128.6
     - +128.0
     - +134.0
     - +36.0
     - +36.8
     - +31.1
   * - ``replay_*``
     - input
     - +128.2
     - +128.2
     - +133.5
     - +54.0
     - +55.0
     - +49.1
   * - ``ring_in_*``
     - input
     - +5376.1
     - +5363.8
     - +5396.8
     - +41.4
     - +48.6
     - +26.3
   * - ``ring_rst_n``
     - input
     - +5525.7
     - +5520.2
     - +5525.7
     -
     -
     -
   * - ``rst_n``
     - input
     - +128.6
     - +130.6
     - +128.6
     -
     -
     -
   * - ``scan_in``
     - input
     - +431.8
     - +424.5
     - +431.8
     -
     -
     -
   * - ``wgt_*``
     - input
     - +130.1
     - +132.9
     - +135.4
     - +23.2
     - +23.0
     - +18.4
   * - ``act_*``
     - output
     - +178.8
     - +178.3
     - +178.8
     - +185.2
     - +186.5
     - +190.0
   * - ``fault``
     - output
     - +181.9
     - +177.0
     - +176.6
     - +190.1
     - +192.2
     - +194.9
   * - ``out_*``
     - output
     - +128.6
     - +130.6
     - +128.6
     - +135.3
     - +136.2
     - +140.1
   * - ``replay_*``
     - output
     - +153.6
     - +158.9
     - +148.3
     - +191.4
     - +195.5
     - +196.3
   * - ``ring_out_*``
     - output
     - +5143.9
     - +5131.4
     - +5123.2
     - +180.1
     - +182.1
     - +195.2
   * - ``wgt_*``
     - output
     - +246.8
     - +241.6
     - +241.5
     - +246.1
     - +250.9
     - +251.0

The worst port items of the sign-off reports, ``output_setup/func/SS`` and ``output_hold/func/SS``, are +85.4 and +85.0 ps at ``scan_out[8]`` and ``scan_out[9]`` for the tile, and +128.6 ps (``rst_n`` to ``out_valid``) and +135.3 ps (``out_data[76]``) for the top. They are the ``scan_out`` and ``out_*`` rows above.

Why they differ
---------------

The conversion itself is exact within the two timers. Read in OpenSTA with the same SPEF, the hand-off SDC and the constraints as written before the delays were resolved (``HANDOFF_CHECK_SDC=referenced``) give every endpoint the same slack within 0.18 ps in the tile (20,915 endpoints) and 0.25 ps in the top (41,159), compared endpoint by endpoint in a session of its own, and every port group the same within 0.25 ps in the reports of ``make handoff-check``. That residue is the place-and-route tool's timer, in which the reference pins' arrivals are resolved: it puts the tile's ``clk`` port driver at 5.39 ps where OpenSTA has 5.58 ps.

The differences against sign-off are extraction. The sign-off command extracts its own parasitics with other via resistances and resolves the reference again from them, while the hand-off values hold the flow's arrivals. With the sign-off SPEF, each clocked group differs from sign-off by the shift of its clock's reference arrival (within 0.01 ps), and the port-to-port rows (the top's ``rst_n``, ``ring_rst_n`` and ``scan_in``) equal sign-off:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Hand-off reference pin, flow SPEF (ps)
     - Sign-off reference pin, sign-off SPEF (ps)
     - Shift, early and late (ps)
   * - ``conv_tile`` ``clk``
     - ``u_accumulators.g_slot[5].g_bank[2].acc_q[13]``, 228.05 and 272.64
     - ``u_requantizer.offset_sum_9[19]``, 226.04 and 269.96
     - +2.02, +2.67
   * - ``conv_tile`` ``ring_clk``
     - ``u_ring_node.g_channel[2].u_multiplier_low.value[1]``, 133.72 and 161.69
     - ``u_ring_node.g_channel[1].u_zero.value[5]``, 132.48 and 162.53
     - +1.24, -0.84
   * - ``santolina_conv`` ``clk``
     - ``u_checksum_lane.g_digits[4].u_product.q[14]``, 521.19 and 600.28
     - ``u_dist_group0.wgt_wsel[1]``, 526.05 and 605.60
     - -4.87, -5.32
   * - ``santolina_conv`` ``ring_clk``
     - ``u_ring_node.outcome_q[1]``, 396.91 and 460.26
     - ``u_ring_node.u_inject_bit.q[4]``, 412.01 and 480.96
     - -15.10, -20.69

The top's ring tree is the one that the via resistances move most: the hand-off reference pin itself arrives 17.3 and 19.0 ps later in the sign-off SPEF than in the flow's. With the hand-off SPEF, the data paths move the other way, which leaves the hand-off within 7.4 ps of sign-off on every group but the top's ring ports (12.3 ps on ``ring_in_*`` setup, 12.5 ps on ``ring_out_*`` setup).

Two faults were found and mended on the way. The first version took an output's arrivals as the place-and-route tool's timer uses a reference pin, the early one for setup with reconvergence credit, where OpenSTA takes the late one and no credit. The tile's outputs then read about 45 ps less setup and hold slack than the same constraints before resolution (``out_*`` setup +64.4 against +109.2 ps), which is the spread between the reference pin's early and late arrival.

The second was the top's reset paths. A bound with ``-ignore_clock_latency`` drops the reference pin's arrival from an output delay, but cannot drop it from a plain value, so ``rst_n`` to ``out_valid`` read 600 ps of extra slack. Before resolution::

     943.00  943.00   max_delay
    -425.00  518.00   output external delay
             518.00   data required time
             130.59   slack (MET)

and in the first hand-off::

     943.00  943.00   max_delay
     175.28 1118.28   output external delay
            1118.28   data required time
             730.87   slack (MET)

Each output that such a bound reaches now gets a bound of its own with the arrival taken off, six in each mode of the top (five outputs from ``rst_n`` at 342.7159 ps in ``func``, and ``ring_rst_n`` to ``ring_out_valid`` at 9,539.7375 ps), and the path reads +130.59 ps again. No tile path is under such a bound at an output.

Not checked
-----------

- Mode ``shift`` was read and checked for its content, but its slacks were not compared with sign-off. With the kit's Liberty, OpenSTA disables the clock gate's only rising arc, which has no condition, once the ``when`` condition of one of its falling arcs holds, as it does with ``SE`` held at 1. Every register behind a gate then loses its rising clock. The plain session times 684 of the tile's 20,915 endpoints and 8,407 of the top's 41,640 in that mode. The sign-off command reads the sequential Liberty with that condition removed. The constraints before resolution fare worse: both of the tile's reference pins are behind gates, so no path of the tile starts or ends at a port in that mode.
- The plain values hold the slow corner's arrivals. At TT and FF the trees are faster (the tile's mean ``clk`` arrival is 174 and 133 ps against 248 ps at SS), so there the plain values are off by that difference, which matters most for hold at FF. The hand-off SDC was not timed at those corners.
- The bounds of their own are written only for bounds from ports. A bound from a clock, or with ``-to`` or ``-through``, that reaches an output with a resolved delay stops the script. None does in these constraints.

Release 1.1
===========

``release-1.1`` is one ``make signoff`` from a clean checkout of commit 837c032, with an empty build folder, on 8 threads. It rebuilt release 1.0's databases of both levels from release 1.0's sources (eco/residue_injection.patch taken back on a copy), ran the requantizer ECO on the routed tile, merged the top's GDS again with the ECO tile and wrote both levels' views, ran the sign-off command on both levels of release 1.1 under the release bars, ran every own check and wrote the hand-off folder. It took 4,463 s and ended with exit status 0. Continuous integration passed on a clean clone of commit fdb2924, whose flow inputs equal 837c032's, with an empty home folder, in 1,046 s with 6 sign-off jobs.

The release bars compare the main figures with runs/signoff.csv, which holds release 1.0's. Release 1.1's configurations keep the names ``conv_tile`` and ``santolina_conv``, so their record checks hold release 1.1 within 2% of release 1.0 (a slack within 2% of the period), and both passed without a new record. The ECO's DEF and netlist in this run equal those of ``eco-trial-3`` byte for byte.

Sign-off
--------

::

    signoff 1.6d: conv_tile (block, asap7)
    PASS  frozen       6 of 6 items passed, 58 s
    PASS  slack        30 of 30 items passed, 76 s
    PASS  equiv        5 of 5 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 492 s
    PASS  drc          3 of 3 items passed, 562 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 185 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS conv_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels

    signoff 1.6d: santolina_conv (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  slack        42 of 42 items passed, 175 s
    PASS  rtl          7 of 7 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 2117 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS santolina_conv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conv_tile``
     - ``santolina_conv``
   * - setup slack, SS and FF
     - +13.6 ps, +127.0 ps (release 1.0: +14.1, +127.0)
     - +56.9 ps, +237.6 ps
   * - hold slack, SS and FF
     - +17.5 ps, +5.2 ps (release 1.0: +17.6, +5.1)
     - +28.3 ps, +8.9 ps
   * - port registers from the mean clock arrival
     - 
     - 16.7 ps at SS, 16.8 ps at FF (limit 47.2 ps)
   * - static drop, VDD and VSS
     - 0.23%, 0.27% (limit 1%)
     - 1.33%, 1.27% (limit 2%)
   * - power on the workload
     - 4.50 mW
     - 68.4 mW
   * - placed cells
     - 20,816 (release 1.0: 20,788)
     - 38,737
   * - ``[frozen]`` against release 1.0
     - cells added 28, moved 0, removed 0, resized 0; nets rerouted 56
     - none; the layout is release 1.0's (``release-1.0-check``)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Own checks
----------

::

    slicing check passed: 2558 flops within 1.0 um of their sites
    release-1.0-check: 24 files equal release 1.0's
    reset-check: 2 passed, 0 failed
    scan: conv_tile, 12 chains, 5106 scan flops, 600 shifts a clock        (release 1.0's placed tile)
    scan: 13 passed, 0 failed
    scan: conv_tile, 12 chains, 5115 scan flops, 600 shifts a clock        (the ECO tile)
    scan: 13 passed, 0 failed
    scan: santolina_conv, 161 chains, 69316 scan flops, 600 shifts a clock
    scan: 162 passed, 0 failed
    utilization                  57.01%           at most 58%        pass    (conv_tile)
    SLVT share                   11.62% (2419)    at most 25%        pass
    utilization                  19.17%           at most 58%        pass    (santolina_conv)
    SLVT share                   5.92% (2294)     at most 25%        pass

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated     unloaded    unclocked     failures
    func   slow            8.0          0.0         22.3          0.0            0          961            0            0
    func   fast          238.2          0.0          8.3          0.0            0          961            0            0
    shift  slow         4999.6          0.0         22.3          0.0            0          961            0            0
    shift  fast         5369.2          0.0          8.3          0.0            0          961            0            0
    flat-timing: pass

    hand-off: 25 files in build/handoff, commit 837c032bb24c8d4e0029a0dcc439ce8600b9940c
    hand-off check conv_tile func: pass
    hand-off check conv_tile shift: pass
    hand-off check santolina_conv func: pass
    hand-off check santolina_conv shift: pass

The equivalence of release 1.0's placed tile and of the synthesized top with the RTL, and the chain walk of the top, passed as well. The hand-off folder holds release 1.1's views: the ECO tile's, and the top's with its GDS merged again and its Liberty written with the ECO tile.

Not run
-------

What release 1.0's record lists as not run stays not run.

Release 1.0 again
-----------------

``signoff-1.0`` ran ``make signoff-1.0`` on the same build after ``release-1.1`` (2,971 s, exit status 0). It signs off release 1.0's databases with release 1.0's configurations, design files and testbench, all read from the copy with the change taken back:

::

    SIGNOFF PASS conv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS santolina_conv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release run
===========

``release-1.0`` is one ``make signoff`` from a clean checkout of commit c09bd5a, with an empty build folder, on 8 threads. It rebuilt both levels from synthesis to GDS and their views, ran the sign-off command on each under the release bars, ran every own check and wrote the hand-off folder. It took 3,792 s and ended with exit status 0. Continuous integration ran beside it on another clean clone of the same commit with an empty home folder and passed in 871 s.

The release bars compare the main figures with runs/signoff.csv, and the command refuses to record in a release run. The figures of this layout were therefore recorded first, from the same commit's layout (``release-record``, commit 6894f75, whose flow inputs c09bd5a leaves unchanged). The DEF and netlists of both levels in this run equal those of ``release-record`` byte for byte.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed, 68 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  ir           2 of 2 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS conv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  slack        42 of 42 items passed, 160 s
    PASS  rtl          7 of 7 items passed, 619 s
    PASS  drc          3 of 3 items passed, 1932 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS santolina_conv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conv_tile``
     - ``santolina_conv``
   * - setup slack at SS
     - +14.1 ps
     - +56.9 ps
   * - hold slack
     - +5.1 ps
     - +8.9 ps
   * - port registers from the mean clock arrival
     - 
     - 16.7 ps (limit 47.2 ps)
   * - static drop, VDD and VSS
     - 0.23%, 0.27% (limit 1%)
     - 1.33%, 1.27% (limit 2%)
   * - power on the workload
     - 4.5 mW
     - 68.4 mW
   * - die area
     - 6,737.1 um2 (goal 6,737.2)
     - 149,490 um2 (goal 149,490.5)

Own checks
----------

::

    slicing check passed: 2558 flops within 1.0 um of their sites
    reset-check: 2 passed, 0 failed
    tile-equivalence, top-equivalence: proved equal to the RTL, exit status 0
    scan flops 7936, on chains 7936, reset synchronizer stages 4
    scan: 13 passed, 0 failed                     (every chain of the placed tile)
    scan: 162 passed, 0 failed                    (all 161 chains of the routed top, 69,208 flops)
    layout check passed (conv_tile)               utilization 56.93%, SLVT 11.64%
    layout check passed (santolina_conv)          utilization 19.17% of the free area, SLVT 5.92%
    mode   corner setup_wns_ps  hold_wns_ps  unclocked
    func   slow            8.6         22.3          0
    func   fast          238.2          8.3          0
    shift  slow         4999.6         22.3          0
    shift  fast         5369.2          8.3          0
    flat-timing: pass
    hand-off: 25 files in build/handoff, commit c09bd5a50d6df85f800387579fccf861e4c6885c
    hand-off check conv_tile func: pass
    hand-off check conv_tile shift: pass
    hand-off check santolina_conv func: pass
    hand-off check santolina_conv shift: pass

The top places 38,737 cells of its own and each tile 20,788, without fill, decap and tap cells, so the design places 288,193.

Not checked
-----------

The GDS of this run was not compared with that of ``release-record``; the DEF and netlists were. No check beyond those above was run on the release layout.

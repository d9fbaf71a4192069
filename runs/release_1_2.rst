Release 1.2
===========

``release-1.2`` is one ``make signoff`` from a clean checkout of commit 78959e8, with an empty build folder, in a clone beside the locked targets so that the lock was compared. It rebuilt release 1.0's databases of both levels from release 1.0's sources, ran the requantizer ECO of release 1.1, laid out the 1.15 GHz grade of both levels from release 1.1's RTL at 869.5 ps, signed off the two tiles side by side and then the two tops (7 jobs each) under the release bars, ran every own check of both grades and wrote both hand-off folders. It took 117 minutes and ended without a failed step. Other sign-off runs shared the machine for part of that time. Continuous integration (``.ci/run`` on a clean clone of 78959e8 with an empty home folder) passed in 1,673 s, also on a loaded machine.

The release bars compare the main figures with runs/signoff.csv. Release 1.1's configurations compared with release 1.0's rows, the grade's with the rows that ``grade-3`` recorded, and all four passed. The grade's DEFs and netlists of both levels equal those of ``grade-3`` byte for byte.

Sign-off
--------

::

    signoff 1.6d: conv_tile-1150 (block, asap7)
    PASS  frozen       3 of 3 items passed, 80 s
    PASS  slack        30 of 30 items passed, 178 s
    PASS  equiv        5 of 5 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  rtl          6 of 6 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 1279 s
    PASS  ir           2 of 2 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 1618 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS conv_tile-1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

    signoff 1.6d: santolina_conv-1150 (block, asap7)
    PASS  frozen       3 of 3 items passed, 125 s
    PASS  slack        42 of 42 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  clocks       16 of 16 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 2174 s
    PASS  drc          3 of 3 items passed, 2896 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS santolina_conv-1150: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS conv_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS santolina_conv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conv_tile``
     - ``santolina_conv``
     - ``conv_tile-1150``
     - ``santolina_conv-1150``
   * - period
     - 943 ps
     - 943 ps
     - 869.5 ps
     - 869.5 ps
   * - setup slack, SS and FF
     - +13.6 ps, +127.0 ps
     - +56.9 ps, +237.6 ps
     - +17.7 ps, +129.9 ps
     - +38.1 ps, +193.2 ps
   * - hold slack, SS and FF
     - +17.5 ps, +5.2 ps
     - +28.3 ps, +8.9 ps
     - +11.2 ps, +5.0 ps
     - +29.3 ps, +9.8 ps
   * - port registers from the mean clock arrival, SS
     - 22.4 ps (limit 47.2 ps)
     - 16.7 ps (limit 47.2 ps)
     - 15.3 ps (limit 43.5 ps)
     - 18.4 ps (limit 43.5 ps)
   * - static drop, VDD and VSS
     - 0.23%, 0.27%
     - 1.33%, 1.27%
     - 0.17%, 0.18%
     - 1.37%, 1.31%
   * - power on the workload, leakage
     - 4.50 mW, 0.027 mW
     - 68.4 mW, 0.074 mW
     - 4.64 mW, 0.028 mW
     - 71.1 mW, 0.117 mW
   * - cell area
     - 3,641.2 um2
     - 5,874.4 um2
     - 3,682.7 um2
     - 5,936.4 um2
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Own checks
----------

Release 1.1, then the 1.15 GHz grade (``make grade-checks``):

::

    release-1.0-check: 24 files equal release 1.0's
    release-1.1-check: 18 files equal release 1.1's
    reset-check: 2 passed, 0 failed
    slicing check passed: 2558 flops within 1.0 um of their sites      (each routed tile)
    scan: 13 passed, 0 failed                                          (each tile: 12 chains, 5,115 flops)
    scan: 162 passed, 0 failed                                         (each top: 161 chains, 69,316 flops)
    layout check passed (conv_tile), (santolina_conv)                  (both grades)
    flat-timing: pass                                                  (both grades)
    hand-off: 25 files in build/handoff, commit 78959e8...
    hand-off: 25 files in build/grade_1150/handoff, commit 78959e8...
    hand-off check conv_tile func, shift; santolina_conv func, shift: pass   (both grades)

Flat timing, 1.06 GHz and 1.15 GHz:

::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated     unloaded    unclocked     failures
    func   slow            8.0          0.0         22.3          0.0            0          961            0            0
    func   fast          238.2          0.0          8.3          0.0            0          961            0            0
    shift  slow         4999.6          0.0         22.3          0.0            0          961            0            0
    shift  fast         5369.2          0.0          8.3          0.0            0          961            0            0

    func   slow           14.3          0.0         12.0          0.0            0         1267            0            0
    func   fast          194.3          0.0          4.0          0.0            0         1267            0            0
    shift  slow         5045.5          0.0         12.0          0.0            0         1267            0            0
    shift  fast         5356.1          0.0          4.0          0.0            0         1267            0            0

Not run
-------

- The grade's tile configuration lists no fault patches; release 1.1's configuration runs the same four on the same RTL and bench.
- Release 1.0's configurations were not signed off in this run (``make signoff-1.0``); ``release-1.0-check`` holds its rebuilt views to the hashes of ``release-1.0``.

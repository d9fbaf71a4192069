Core reset during an apply
==========================

Release 1.6 as first signed off (``record-1.6``) could end an apply wrongly when the core was reset just after the engine had taken it. With the engine idle at the boundary of block N and an apply for block N written, a core reset in the 20 core cycles or so after the take ended the apply with ``APPLY_STATUS`` 00, with no outcome. With the apply written for block N + 1 and block N sent alone, a reset a fraction of a core cycle after the take at the block boundary sometimes ended the apply while every tile stayed locked, so the host's staged writes after the reset were dropped and block 0 ran with the values staged before it. Release 1.5's RTL does the same.

Cause
-----

The top's ring node ends an apply on the core's acknowledge once its two-flop synchronizer has taken it, and takes the core's result two ring edges later. A core reset cleared that acknowledge and the result, the apply operation in the distribution stages and at the tile's input, and each tile's lock acknowledge. A reset in the two ring cycles after the ring had taken the acknowledge therefore left it reading a result of 000. A reset in the four core cycles between the top's acknowledge and the tiles' cleared the operation before any tile saw it, and when a ring edge fell in that time the ring ended the apply taken while each tile's lock waited for an acknowledge that never came.

A cancel, which unlocks without waiting for every tile's lock, could also run ahead of a relock: a tile that an ``APPLY`` frame passed in the two or three ring cycles after it unlocked from the previous apply locks again only when its handshake has ended, and a core reset that cancelled the command in that time left the tile locked with no apply pending (design review A2).

Fix
---

Commit b2b7abe gives the handshake's levels no core reset, and the interface's Parameters and the specification's Parameters and test hooks state the behaviour:

- The core's acknowledge and result have no core reset. The acknowledge rises at the edge that loads the operation into the sequencer's issue register, under the same staged reset, and holds until the request falls. The core takes a request only while its own acknowledge is low, so a request that is still up after a reset is answered with the result of before the reset.
- The operation's valid bit in the distribution stages and at the tile's input, and each tile's lock acknowledge, have no core reset, so an operation that has left the sequencer reaches every tile and each tile unlocks. The reset still clears the tiles' active parameters.
- A cancel waits until no ``APPLY`` frame is timed at the entry stage, through a second level (``apply_transit``, pending and a frame timed) beside the hold, so every relock has landed before its unlock.

The review of the repair (design review, Review of the core reset repair) found from the documents that a command waiting for tiles held its request back while frames travelled, so a core reset that ended in that time was never seen by the core and the command was evaluated instead of cancelled (B2). Commit ac2ef56 raises every request one ring cycle after the hold can have risen for it and never holds it back. The review's other findings were gaps in the documents, which now say that the synchronizers have no reset and that a request is taken only while the acknowledge is low.

A first attempt, not committed, kept the acknowledge low until every tile had acknowledged (a settle count after the operation and a repeat unlock for tiles still locked) and held every pending command while any frame travelled. It failed three of the bench's existing runs, because holding the take for frames in transit refused second frames that the documents make new commands or third cases: ``layer`` read ``APPLY_STATUS`` 20 where 05 was expected for a second frame 3 to 7 idle cycles behind an ending apply, ``reject_busy`` found no spacing that left a tile unlocked, and ``resets`` read 12 where the third case was expected. The operation's path was given no reset instead, which keeps the order of the acknowledges as it was.

Tests
-----

Two sequences, written from the interface document apart from the RTL, sweep a core reset one core cycle at a time across an apply's take. The sign-off command allows at most twelve bench runs, so they close two short runs, ``shift`` and ``checksum``. The take cannot be seen at the ports, so each sweep first runs the apply without a reset, reads ``APPLY_STATUS`` back to back behind it, and starts 56 core cycles before the last read that saw it pending and ends 5 after the first that saw it ended.

- Idle (run ``shift``): the engine is idle and the apply names the next block, so the take follows the request at once. The reset falls 156 to 227 core cycles after the ``APPLY`` frame's address byte entered the ring (72 trials).
- Running (run ``checksum``): the apply names block N + 1 and block N is sent alone (even offsets) or blocks N to N + 2 (odd offsets), so the take waits for block N to commit. The reset falls 93 to 162 core cycles after block N's last activation beat (70 trials).

Each trial stages one zero point, writes ``APPLY_LO`` and ``APPLY``, and asserts ``rst_n`` at a random point of the chosen cycle for 33 to 37 core cycles. It reads ``APPLY_STATUS`` until a read taken after ``rst_n`` rose shows bit 0 low, whose bits 1 to 3 must be one-hot. One ring exchange then writes staged zero points in two random tiles, reads every tile's ``STATUS`` (00), writes the apply for block 0, reads back the two writes and reads ``APPLY_STATUS`` (02), and blocks 0 and 1 must leave bit-exact with the values staged after the reset.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Trials
     - Before the repair (commit 82f7492's RTL)
     - After (commit ac2ef56's RTL)
   * - idle
     - 70 before, 72 after
     - 30 taken, 19 cancelled, 21 with ``APPLY_STATUS`` 00 (offsets 167 to 187)
     - 57 taken, 15 cancelled, none failed
   * - running
     - 70
     - 24 taken, 21 cancelled, 25 failed: offsets 108, 112 and 114 read 00 with every tile locked and both staged writes dropped, offsets 117 to 138 read 00
     - 55 taken, 15 cancelled, none failed

The counts before the repair come from a copy of the bench with its limit of 12 errors raised, since the bench stops a run at its twelfth error. The committed bench (commit 2e5abc9) built on commit 82f7492's RTL fails both runs, ``shift`` from offset 166 (``reset sweep idle, offset 166: APPLY_STATUS 00 after 1 reads``) and ``checksum`` from offset 108 (``reset sweep running, offset 108, block N alone: APPLY_STATUS 00 after 1 reads; tile 0 STATUS 01; tile 1 STATUS 01; tile 2 STATUS 01; tile 3 STATUS 03`` and so on for every tile). The repaired design ends an idle apply about 10 core cycles later without a reset, which moved the idle sweep's range and added two trials.

All 12 runs pass on the repaired design (``make bench`` at commit 2e5abc9), in 116.5 and 114.3 us of simulated time for ``shift`` and ``checksum`` against the watchdog's 150 us. The idle sweep first closed run ``workload``, and the tile's sign-off then read 1.74 mW of workload power against 4.33 mW, because the power's activity spans the whole run and the sweep added 96 us of a mostly idle engine, so the sweep moved to ``shift`` and ``workload`` runs the sustained workload alone. The other runs print as before, but for ``resets``, whose second ``APPLY`` behind one taken at once is now refused at 3 to 5 ring cycles (3 to 4 before), since every request rises one ring cycle later. An uncommitted sweep with hierarchical probes, run before the bench was written, read 00 on the old RTL for resets from 8 core cycles after the top's node raised the request, and no failure on the repaired one (100 trials).

Not covered by a test: a cancel that meets a relock (design review A2), a core reset while a waiting command's frames travel (B2), and what bit 0 reads while ``rst_n`` is low, since the sweeps count only reads taken after it rose.

Layout and sign-off
-------------------

The RTL change reaches both levels, so both were laid out again in both grades with release 1.6's flow and settings unchanged (``layout-1.6c``, ``make r16-views`` on commit ac2ef56's sources, about 14 minutes a grade), rather than by an ECO. A first layout on commit b2b7abe's RTL was stopped at the tops' clock tree when ac2ef56 changed the top's ring node; its tiles, whose RTL ac2ef56 does not touch, were kept. ``record-1.6c`` then signed off the four levels with ``--record``. A first start of the tops beside the tiles failed the top's IR check at once ("there is no file build/signoff/release_1_6/conv_tile/report.json"), because the top reads its tile's sign-off report, which a run empties as it starts, so the tops run after their tiles.

.. list-table::
   :header-rows: 1

   * - Level
     - ``record-1.6``
     - ``record-1.6c``
   * - 1.06 GHz tile
     - SIGNOFF PASS, +29.5 / +9.1 ps, 4.326 mW, 297 hold cells
     - SIGNOFF PASS, +27.0 / +9.9 ps, 4.341 mW, 158 hold cells
   * - 1.06 GHz top
     - SIGNOFF PASS, +127.2 / +10.0 ps, 65.29 mW, 1,967 hold cells
     - SIGNOFF PASS, +135.9 / +10.3 ps, 65.33 mW, 1,549 hold cells
   * - 1.15 GHz tile
     - SIGNOFF PASS, +33.8 / +6.2 ps, 4.600 mW, 70 hold cells
     - SIGNOFF PASS, +30.3 / +9.9 ps, 4.593 mW, 82 hold cells
   * - 1.15 GHz top
     - SIGNOFF FAIL on its hold goal, +64.4 / +3.4 ps, 69.45 mW, 1,817 hold cells
     - SIGNOFF PASS, +54.2 / +10.7 ps, 69.38 mW, 2,945 hold cells

Setup and hold are sign-off's worst slack over both corners. The new layouts differ from ``record-1.6``'s by the placement that the changed netlists give, not by a setting. The 1.15 GHz top's ``out_ready`` end, which held that top at +3.4 ps, no longer limits it: sign-off reads the top's hold at +10.7 ps against its goal of +9.8 ps, and its flat hold at FF at +9.9 ps, so signoff/pending drops ``santolina_conv-1.6-1150:goals:hold_slack_ns`` and ``flat-timing-1.6-1150``. The first full sign-off of that top failed on its goals check alone, with every goal met, because the pending row no longer failed ("nothing fails under the pending row santolina_conv-1.6-1150:goals:hold_slack_ns: remove the row"); it was run again once the row was removed. The 1.06 GHz tile's hold cells fell from 297 to 158 (112 on input ports, 32 scan links, 14 functional), still over its limit of 147, and ``hold-cells-1.6`` stays listed with the new figure. The 1.15 GHz top's rose from 1,817 to 2,945 (1,227 on input ports, 1,238 functional, 480 scan links), within its limit of 3,958 and 5% over release 1.5's 2,799; the rise was not traced. ``make r16-checks`` passed every other own check at both grades. No ECO script or patch was written for this repair, so none is left to keep.

The verdicts of ``record-1.6c``::

  SIGNOFF PASS conv_tile-1.6: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
  SIGNOFF PASS conv_tile-1.6-1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
  SIGNOFF PASS santolina_conv-1.6: 30 passed; not applicable: antenna, rebuilt, faults, record
  FAIL  goals        11 of 12 items passed, 0 s
          fail pending/hold_slack_ns: nothing fails under the pending row santolina_conv-1.6-1150:goals:hold_slack_ns: remove the row
  SIGNOFF FAIL santolina_conv-1.6-1150 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS santolina_conv-1.6-1150: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's mutant check leaves the three survivors that tests/cases/README.rst explains, among them bit 0 of the apply result inverted on the way to ``EVALUATE``, which the repair leaves unobservable: a core reset that leaves the acknowledge high holds ``IDLE`` until the request falls. The tile's leaves one.

Apply command of release 1.6
============================

Releases 1.0 to 1.5 left a blind ``APPLY`` frame that met an ending apply with outcomes that a host following the interface could not leave. The interface's third case (a frame that passes tiles still locked for the previous apply and reaches the top's node after that apply has ended) makes a command that waits for those tiles until another ``APPLY`` frame locks them and is refused. In the RTL that locking frame was often not refused, and a core reset never cancelled such a command.

Cause
-----

Each tile acts on an ``APPLY`` frame as it passes it, but whether the frame is refused was decided later, at the top's node, by whether the pending command had ended by then. A waiting command ended as soon as every tile showed ``res_staged``, and the frame that locked the last missing tile gave that up to twelve ring cycles before it reached the top's node. The command was then taken, every tile unlocked, and the frame, which had passed the tiles beyond the missing ones while they were still locked, arrived after bit 0 had fallen and became a new command that those tiles never locked for. The same happened to a late command. A late or cancelled command sent its unlock operation only once every tile showed ``res_staged``, so a core reset could not cancel a command with unlocked tiles, and after it ``act_ready`` and ``wgt_ready`` never rose again.

Fix
---

The RTL change is eco/apply_command.patch (commits 4b3952d and b797d74); the interface's Parameters and Requests that meet and the specification's Parameters and test hooks give the behaviour.

- A tile that is locked and has not yet acknowledged its lock sets bit 5 of the command byte of each frame to the top's node. The top's node clears the bit, and a new command whose frame arrives with it waits for tiles.
- The top's entry stage times every ``APPLY`` frame for 17 ring cycles from the entry of its data byte. While a waiting command is pending and a frame is timed, a hold crosses to the core through a two-flop synchronizer, and the sequencer neither takes nor unlocks. Such a command raises its request only once no frame is timed. The locking frame therefore reaches the top's node while the command is pending and is refused, and the command ends after the frame has passed every tile.
- A cancelled command's unlock operation no longer waits for every tile's ``res_staged``.

The first version (4b3952d) raised the hold only for frames that entered while the waiting command was pending, with a count of 15 cycles. The review of the change (design review, Review of the release 1.6 change, A1 and A2) showed a frame that entered in the twelve cycles before the command became pending, locked the missing tile and still became another waiting command, and a relock at tile 11 that a cancel could miss by one cycle; b797d74 times every frame, holds back the request and counts 17 cycles.

Tests
-----

Each sequence was run on the design before the repair (commit 98fc7f9's RTL) and after it. The sign-off command allows at most twelve bench runs, so the sequences follow the existing tests of three runs.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Run
     - Swept
     - Before the repair
     - After
   * - second ``APPLY`` behind one taken at once, then the locking frame
     - ``resets``
     - spacing 3 to 18 ring cycles
     - spacing 7 (tiles 0 to 8 unlocked): the locking frame not refused, ``APPLY_STATUS`` 03 after 40 reads, block N held
     - refused at 3 and 4, the third case at 5 to 15 (11 to 1 tiles unlocked), a new command at 16 to 18; every round ends with every tile unlocked and bit-exact blocks
   * - second ``APPLY`` in running streams at K = 32, then the locking frame
     - ``counters``
     - 48 core cycles before to 104 after the last beat ahead of the take, in steps of 8
     - offset 0 (9 tiles unlocked): the locking frame not refused, ``APPLY_STATUS`` 05 after 40 reads
     - refused at -48 and -40, the third case from -32 to +88 (12 to 1 tiles unlocked), a new command at +96 and +104; the late command ends late with every tile unlocked
   * - core reset with a command waiting for seven tiles, then the apply for block 0
     - ``resets``
     - spacing 9
     - ``APPLY_STATUS`` 03 after 40 reads; the apply for block 0 left pending (09); ``act_ready`` and ``wgt_ready`` low for 2,000 cycles
     - cancelled (08), the apply for block 0 taken, both streams open, bit-exact blocks

A fourth sequence covers the review's case A1, on the ring node of 4b3952d before b797d74 and on the present one:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Run
     - Swept
     - With 4b3952d's ring node
     - After
   * - frame X at the spacing that leaves only tile 0 unlocked (15 ring cycles behind A), then a blind frame A3
     - ``reject_busy``
     - A3 at 3 to 16 ring cycles behind X
     - 6 to 13 cycles fail: A3 not refused, ``APPLY_STATUS`` 03 with 10 down to 3 tiles unlocked, both streams stopped
     - A3 refused in every round, ``APPLY_STATUS`` 12 within 20 reads, every tile unlocked, bit-exact blocks; 8 rounds reach the case

From 6 cycles on a write of tile 0's staged zero point with its own value goes between X and A3, which tile 0 takes only if it dropped X; at 3 to 5 cycles the write does not fit, those rounds are held to the general outcomes only, and at 5 cycles the fault of 4b3952d passes unseen.

The twelve existing runs pass unchanged on the repaired design, ``layer`` among them with its eight blind second applies (6 rounds before tile 0's unlock, 2 in its window, 2 after).

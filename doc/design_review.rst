Design review
=============

The plan was reviewed twice against the requirements before the RTL was written. Each finding below came with a failing case worked through the plan by hand, and the specification was changed as stated. The last column names the testbench run (``+test=NAME``) or layout run that would fail if the fault came back.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - S = 16, K = 8: with ``out_ready`` low for 28 cycles during block n's release, block n + 1's drain overwrites bytes of block n that have not left. Pausing the drain alone lets block n + 2's accumulates write slots not yet drained.
     - high
     - One ordered operation stream: a drain of entry i is issued only after the previous block's release read of entry i, and the next block's accumulates follow the last drain in the stream, so they wait whenever the drain waits.
     - ``stalls`` (K = 8 with long random stalls, every output compared with the model)
   * - R2
     - The release round trip from the collector to the farthest tile and back is about 7 cycles. A 2-entry skid buffer loses beats when ``out_ready`` drops, or with credits takes 224 cycles for 64 beats against a block time of 105 at K = 8.
     - medium
     - Credit-counted release into an 8-entry, 96-bit FIFO at the collector, at least the round trip.
     - ``stalls`` (``out_ready`` toggling every cycle, block time at K = 8)
   * - R3
     - A residue reject of block N while block N + 1's beats flow leaves one or two of them in the activation skid buffer. After the replay handshake they are taken as the replayed block's first pixels, and the checksum lane shifts the same way, so later blocks pass and are wrong.
     - high
     - The flush empties the pin buffers and ignores every returning result for 32 cycles; ready stays low until the flush is over and the handshake is done.
     - ``reject_busy``; the pipeline protocol model
   * - R4
     - K changed from 576 to 1,152 during block 40 lands on block 41 or 42 depending on ring timing, tiles switch up to 127 cycles apart, and a reject of block 40 after the switch replays it with the new values.
     - medium
     - Staged parameters and one apply command naming the block. The top holds that block until the one before has committed, then every tile switches on one ``ctl_`` operation.
     - ``layer`` (layer change with a reject of the last old block)
   * - R5
     - With toggles, a core reset alone after one checksum mismatch makes the ring side count a second event, and a ring reset alone makes it count one after clearing. Two events closer than a ring period cancel.
     - high
     - A four-phase request and acknowledge per event, a core-side count of events waiting, and an edge detector that follows its synchronizer during a ring reset.
     - ``counters``
   * - R6
     - Synchronous-reset scan flops with a synchronizer that needs clock edges leave ``fault``, ``replay_valid`` and ``out_valid`` at power-up values. A clock-gated block index keeps 37 through a core reset and the next replay names block 37.
     - medium
     - Reset synchronizers from the asynchronous-reset flop, outside the chains and bypassed by ``test_mode``; control outputs gated by the reset stages; clock gates of reset registers enabled in reset.
     - ``resets`` (core reset in mid-block, then a reject whose ``replay_block`` must be 0); four-state reset simulation with the clock started after the reset
   * - R7
     - Multiplying a beat by eight column sums and accumulating a 36-bit slot in one cycle takes about 1,260 ps at SS against 943.
     - medium
     - The checksum lane is pipelined like a tile's path (multiply in two stages, sum, accumulate), with the slot index carried along.
     - placed timing of the top at the slow corner (runs/)
   * - R8
     - An 86 um tile at 58% leaves 0.118 um2 a cell after the scan flops, while cell area grows 8 to 24% from the scan netlist to routing.
     - medium
     - The tile outline follows the first scan netlist's area times the measured growth, over 0.58.
     - tile utilization from the floorplan check (runs/)
   * - R9
     - Counting the reject register and the west-edge register, the verdict reaches ``replay_valid`` at S + 8, not S + 7.
     - low
     - The specification counts the pipeline to the pin: S + 8 (S + 9 when the input buffer held a beat).
     - ``checksum`` (``FIGURE verdict_cycles``), and the bound recomputed for S = 14 and 18 in the specification

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Block 7 fails its residue check while the activation source holds a beat of block 8. Under the plain valid rule the source must keep offering it, the engine takes it as block 7's first beat, and every pixel shifts by one slot with the checksum agreeing.
     - high
     - The interface lets each source withdraw or change an offered beat between ``replay_valid`` rising and the handshake, and requires only replayed beats from the handshake on. The engine takes no beat in that time.
     - ``reject_busy`` (the source holds the beat until the handshake edge); the message protocol model
   * - C2
     - A multiplier write to tile 11 followed at once by an apply to the top's node: the apply is decoded before the write has travelled round, and tile 11 copies its old value.
     - high
     - The top's node lies at the end of the ring, after tile 11, and the block waits until every tile shows its staged lock.
     - ``layer`` (apply right after a write to tile 11)
   * - C3
     - The active parameters after a core reset alone were undefined. Cleared multipliers give zero-point outputs that pass both checks.
     - medium
     - After a core reset the engine holds both input streams until an apply for block 0 is taken; an apply pending at the reset is cancelled.
     - ``resets``
   * - C4
     - An apply that reaches the core just after its block started takes effect at that block's replay, or 65,536 blocks later.
     - medium
     - Such an apply is late: refused at once and reported in ``APPLY_STATUS``.
     - ``layer`` (late apply)
   * - C5
     - Waiting for the flush to reach the far tiles before raising ``replay_valid`` puts the verdict at 27 cycles against 25.
     - medium
     - ``replay_valid`` rises straight from the reject register; ready stays low after the handshake until the flush is over.
     - ``checksum`` (``FIGURE verdict_cycles``); the pipeline protocol model

Review of the signed-off design
-------------------------------

The design was reviewed once more after both levels had passed sign-off, against the README, the run records, the sign-off configurations, the constraints, the flow and these documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's sign-off configuration listed 61 registers as retimed although no step moves a register. With that entry the next states of the 2,599 registers that they enable rested on 64 random runs instead of a proof, and the configuration stated a retiming that did not happen. Synthesis named the sequencer's one-bit issue registers after the module that holds them, while the rtl check reads the RTL flat and names them after the top's wires that they drive.
     - medium
     - Synthesis names these eight registers after those wires, and the entry is removed. The rest of the netlist is unchanged.
     - the rtl check of the top without the entry (run record Closure of the top level, and every full sign-off since)
   * - D2
     - The tile closed at +14.1 ps setup at sign-off and at +3.3 ps in the flow's final report, and the flow's figure moved by 15 to 20 ps between otherwise equal layouts, so an ECO judged by the flow could not be trusted to hold at sign-off.
     - medium
     - The final report reads the constraints again on the extracted wires, so the port delays count from the register that sign-off takes, and times gates with two inputs on one net as sign-off does. It now reads +8.5 ps on the same layout. The extractors still differ by about 12% of wire capacitance, which is kept as an offset: sign-off slack is at least the flow's less 0.3 ps on input paths and plus 1.4 ps on register paths. No trial layout raised sign-off's margin beyond the spread between layouts, so the layout is unchanged.
     - run record *Tile timing against sign-off*
   * - D3
     - An ``APPLY`` frame sent without waiting for ``APPLY_STATUS`` bit 0 can reach a tile while the tile's previous lock handshake is ending. The interface told the host to avoid this and gave no outcome. Worked through the RTL, a frame that passes a tile in the two or three ring cycles after it unlocked locks it again once the handshake ends, but a frame that passes tiles still locked and reaches the top's node after the previous apply has ended leaves those tiles unlocked, and the new apply stays pending until another ``APPLY`` frame locks them.
     - medium
     - The interface gives all three outcomes, how the host can tell the last from ``STATUS`` bit 0, and how it ends. While a command waits for tiles that its own frame passed still locked, every ``APPLY`` frame that enters the ring holds the command until the frame has passed the top's node. The frame that locks those tiles is therefore always refused, and the command ends only after that frame has passed every tile. A core reset cancels a pending command whatever the tiles' locks.
     - ``layer`` (eight blind second applies at 3 to 10 idle cycles, which cross the window of tile 0), which catches the mutant "relock condition forced true"; ``apply_taken`` (the blind second ``APPLY`` swept over 4 to 14 ring cycles), ``apply_late`` (the locking frame of a late command) and ``apply_reset`` (a core reset with tiles left unlocked)
   * - D4
     - The requirements estimate about 350,000 placed cells, and the design places 288,193 with ``SLOTS`` at the top of its range and no function left out. Without a stated figure, the estimate reads as a miss.
     - low
     - The specification gives 288,193 as the corrected planned size beside the estimate (section Size). Nothing is padded or cut.
     - the cell counts of ``make layout-checks`` in ``release-1.0``
   * - D5
     - The tile's injection register flips only the requantizer's product, which the product's residue check always catches first. Nothing at the ports, on the ring or in the field can make the shift-and-rounding residue check fail alone, so that check can never be exercised, and the mutant that disables it survives.
     - medium
     - None in release 1.0, whose RTL was frozen. Release 1.1 adds injection codes for each checked step as a functional ECO (the table below).
     - release 1.1: the runs ``product``, ``shift``, ``zero_point`` and ``clamp``, and the four fault patches of the tile's release 1.1 configuration

Review of the release 1.1 change
--------------------------------

Before the ECO script was written, the change of release 1.1 (injection into each residue-checked step of the requantizer) was reviewed against the requirements and its plan alone: the specification and interface text, the RTL change by stages, and the cells that the ECO adds with their places and clocks. Each fault was shown with a worked case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan placed eight of the nine flag registers beside registers of a later stage and put each on "the leaf of the same stage next to it". Read as the nearest leaf, a flag of stage 6 sits on the stage 9 clock: with ``INJ_ENTRY`` = 0 and code 46, entry 0 is the first drain after the read-back, the stage 9 clock does not tick while the flag should be taken, no check fails and the block commits. After a drain gap the flag lands on another entry. Read as the right leaf, the leaf gains a long unbudgeted branch.
     - high
     - Each flag register sits beside the register of its own stage that lies nearest the flipped register, and takes that register's clock leaf and scan enable, found by name in the ECO script. Only the last flag of each step runs as data to its flip.
     - the equivalence and rtl checks of the ECO tile, which compare each register's clock and next state with the 1.1 RTL; ``frozen`` (nine new sinks, each on a leaf of its own stage)
   * - E2
     - At the ports every code from 0 to 47 looks alike: the block is rejected, ``RES_ERRORS`` rises by one and the replay passes. A decode with codes 44 and 45 swapped passes every port test, and the netlist is proved equal to the wrong RTL.
     - medium
     - Four fault patches each disable one residue check, and the run of that check's step must fail. With the decode swapped, disabling the product check would leave the ``product`` run passing, since the shift check catches its code.
     - the faults check of the tile's release 1.1 configuration (4 of 4)
   * - E3
     - If the core read ``INJ_ENTRY`` and ``INJ_BIT`` from the ring node directly, a ring reset while armed would leave the arming live for up to three core cycles with both registers cleared, and could change entry 0 with code 0 or take a half-cleared code.
     - medium, conditional
     - No change: the core copies both registers into its own through a clock gate enabled by the synchronized arming, and decodes only that copy. The interface's row states the window.
     - ``crossings`` (the injection registers' qualified crossing)
   * - E4
     - A core reset shortly after a drain was changed, while ``INJ_ARM`` still reads 1, may or may not let the core take the arming again, so ``RES_ERRORS`` can rise by one or two. The interface gave one outcome.
     - low
     - The row says that the order is free there.
     - none; the bench does not reset the core within that window
   * - E5
     - Nine more flops with inverting outputs lengthen one chain and invert what leaves it, so any record of the chains from release 1.0 goes stale.
     - low
     - The shift check walks the chains from the ECO's netlist rather than from a record: chain 10 holds 453 flops.
     - ``make scan-check-tile-eco``, and ``scan-check-top`` with the ECO tile
   * - E6
     - The interface's column of output bytes was wrong with ReLU (code 46 at r = z = 5 leaves the byte correct) and cannot be seen at the ports. The text promised a reject for codes 48 to 63, and a replay for a block that was already a retry. ``INJ_ARM`` read "until the flip is done". t was undefined at n = 0, the r read by the clamp's checker and the width of ``INJ_BIT`` were not stated, and a changed drain in work dropped after a reject had no outcome.
     - low
     - Column dropped and the text corrected: t = p at n = 0, q and l come from the changed t, the clamp and its checker read the same r, ``INJ_BIT`` keeps bits 5 to 0, and the dropped-work case is a row of its own.
     - none (text)
   * - E7
     - The plan gave no hold figure for the new links at the fast corner. The first ECO layout kept 3.2 ps on the scan link from ``clamp_flip_8`` into ``clamp_flip_9``, whose stage 9 leaf takes the clock about 30 ps after stage 8's.
     - low
     - A ``BUFx2`` on that scan link, placed by the script: 5.2 ps, the release 1.0 figure.
     - the tile's hold slack at sign-off, and its goal of at least +3.1 ps


Review of the release 1.6 change
--------------------------------

The repair of the apply command in release 1.6 (how an ``APPLY`` frame that meets an ending apply is decided, and a core reset while an apply is pending) was reviewed against the requirements and its plan alone: the interface's Register ring, Parameters and Requests that meet, and the specification's Parameters and test hooks, with the RTL and the bench unread. Each fault was shown with a worked case in ring and core cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - A1
     - The hold was raised only by frames that entered while a waiting command was pending. A frame X dropped by tile 0 alone becomes such a command about 12 ring cycles after the previous apply ends, and a frame A3 that entered in those cycles locks tile 0, so the command ends while A3 travels. A3 then passes tiles 1 to 3 while they are locked for the command, arrives after it has ended, and becomes one more waiting command, although the documents said that the locking frame is always refused.
     - medium
     - The entry stage times every ``APPLY`` frame, a waiting command is held while any frame is in the ring, and it raises its request to the core only once none is.
     - ``reject_busy`` (a blind third frame swept behind one that leaves tile 0 unlocked)
   * - A2
     - A refused frame that entered just before a waiting command was pending can relock tiles 10 and 11 up to three cycles after it passed them. A core reset then cancels the command at once, before those relocks, and the tiles stay locked with no apply pending.
     - low
     - A cancel waits until no ``APPLY`` frame is timed at the entry stage, whether the command waits for tiles or not, and the count of 17 cycles covers a relock at tile 11 that lands three cycles after the frame passed it, so the cancel's unlock reaches every relocked tile.
     - none; the window is a few core cycles wide and the bench does not reach it
   * - A3
     - The core acknowledges an apply one core cycle after its operation and the tiles a few cycles later. A core reset in between can clear the tiles' acknowledges and the operation in flight while the ring has already seen the top's, so the apply ends with the core's outcome, bit 0 can fall while ``rst_n`` is low, and every tile stays locked with no apply pending. A reset in the two ring cycles after the ring has taken the acknowledge also clears the result before the ring reads it, and the apply ends with ``APPLY_STATUS`` 00.
     - high
     - The core's acknowledge and result, the operation's valid bit in the distribution stages and at the tile's input, and the tiles' lock acknowledges have no core reset, so the operation reaches every tile, every tile unlocks, and the apply ends taken or late with its result (commit b2b7abe).
     - ``shift`` and ``checksum`` (a core reset swept one core cycle at a time across the take, idle and at a block boundary)
   * - A4
     - If ``res_staged`` stayed high after a tile's acknowledge until its lock cleared, a command that becomes pending as the previous one ends could see the previous levels and take with no tile copying.
     - none
     - Not a fault of the design: ``res_staged`` falls one core cycle after the operation reaches the tile, before the top's own acknowledge rises. The specification now says so.
     - none (text)
   * - A5
     - The specification said that a late command is answered at once, while it also said that a late command waits for every tile and for the hold.
     - low
     - Reworded: the command is found late at once and ends as the unlock rule states.
     - none (text)

Review of the core reset repair
-------------------------------

The repair of a core reset during an apply (commit b2b7abe) was reviewed against the requirements and the documents alone: the interface's Clocks and resets, Register ring, Parameters and Requests that meet, and the specification's Parameters and test hooks and Clocks, resets and modes, with the RTL and the bench unread. Each finding was worked in ring and core cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - B1
     - The specification gave every flop but the reset synchronizers a synchronous reset. With the tile's lock synchronizer reset, a take that reaches the tile in the edge before the tile's reset acts raises its lock acknowledge for one core cycle only, the ring side misses it about nine times in ten, and the apply ends taken with every tile locked.
     - high, on the documents
     - Not a fault of the design: the two-flop synchronizers have no reset, so the tile's acknowledge follows a lock level that the reset cannot touch. The specification now names them among the handshake's flops without a core reset.
     - ``shift`` and ``checksum`` (a core reset swept one core cycle at a time across the take, idle and at a block boundary)
   * - B2
     - A command that waits for tiles held its request back while any ``APPLY`` frame was timed. A core reset that ended in that time let the core leave reset before it saw the request, so the command was evaluated, not cancelled, and an apply for block 600 waited for a block that never starts, with bit 0 high and both streams stopped.
     - medium
     - The request is never held back. It rises one ring cycle after the hold can have risen for the command, so the core still sees the hold first (commit ac2ef56). The interface now states which commands a core reset cancels.
     - none; the bench does not reset the core while a waiting command's frames travel
   * - B3
     - A take is sent and the core is reset a few core cycles later. The ring's request is still up when the core leaves reset, and a request that is present then is cancelled, so the result is overwritten with cancelled although the take was sent.
     - low
     - Not a fault of the design: the core takes a request only while its own acknowledge is low, and the acknowledge has no core reset, so the request is answered taken. The specification now says so.
     - ``shift`` and ``checksum`` (a core reset swept one core cycle at a time across the take, idle and at a block boundary)
   * - B4
     - The documents said that the acknowledge rises only while "the reset" is high without naming which, and that a cancel waits until no ``APPLY`` frame is "in the ring", although a relock at tile 11 lands one or two cycles after a frame leaves the ring.
     - low
     - Reworded: the acknowledge and the issue register are gated by the same staged core reset, and the cancel waits 17 ring cycles from the entry of each frame's data byte.
     - none (text)

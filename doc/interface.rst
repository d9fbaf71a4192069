Santolina-CONV interface
========================

This is what the engine shows at its ports and registers. The arithmetic and the block schedule behind it are in the specification. Sizes are given for the build's ``SLOTS`` value S (18), with 4S output entries per tile.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 0.943 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously

Every port is sampled and driven on the rising edge of its clock. ``ring_clk`` may stop and start again at any time; events and applies wait for it. The ring ports belong to ``ring_clk``, every other port to ``clk``. Each reset may be asserted alone, at any time, and must stay low for at least four edges of its own clock once that clock runs.

While a reset is low, and until the logic behind a port has been reset, the port's control outputs are low: ``act_ready``, ``wgt_ready``, ``out_valid``, ``replay_valid`` and ``fault`` for the core reset, ``ring_out_valid`` for the ring reset. They go low as the reset is asserted, whether or not the clock runs. No input transfer is taken in that time. The first transfer can be taken at the first edge at which the ready output is high. The engine raises ``act_ready`` and ``wgt_ready`` after a core reset only once an apply for block 0 has been taken (see Parameters).

Streams
-------

All streams use valid and ready. A transfer happens at a rising edge where both are high. Once valid is high, the source holds it and the data until the transfer, except as stated for replay below.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``act_valid``, ``act_ready``
     - 1, 1
     - in, out
     - activation beat handshake
   * - ``act_data``
     - 64
     - in
     - byte k is reduction input k of one pixel, signed
   * - ``wgt_valid``, ``wgt_ready``
     - 1, 1
     - in, out
     - weight beat handshake
   * - ``wgt_tile``
     - 4
     - in
     - 0 to 11: tile beat; 12: checksum beat; 13 to 15: ignored
   * - ``wgt_data``
     - 256
     - in
     - tile beat: byte 8c + k is the weight of channel 4t + c, input k, signed; checksum beat: bits 16k + 15 to 16k are column sum k, signed, and bits 255 to 128 are ignored
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - output beat handshake
   * - ``out_data``
     - 96
     - out
     - byte t is tile t's result for the beat's entry
   * - ``replay_valid``, ``replay_ready``
     - 1, 1
     - out, in
     - replay request handshake
   * - ``replay_block``
     - 16
     - out
     - index of the block to send again
   * - ``fault``
     - 1
     - out
     - a replayed block failed its check again

Activation stream
~~~~~~~~~~~~~~~~~

A block of depth K sends K/8 weight sets. For each set it sends S activation beats, one for each pixel slot in order 0 to S-1, so a block is K·S/8 beats. Beats of the next block follow without a marker. The engine counts beats against the active depth.

Weight stream
~~~~~~~~~~~~~

Each weight set is thirteen beats: one for each tile (``wgt_tile`` 0 to 11) and the checksum beat (12), in any order. Sets follow one another in the order in which the activation stream uses them, across block boundaries. A set is complete when all thirteen indices have arrived. A second beat with an index already received in the same set replaces the first. A beat with ``wgt_tile`` 13 to 15 is taken and discarded. The engine holds ``wgt_ready`` low while both of its set buffers are in use, so a source can run ahead of the activations by at most one set and the two beats of the weight input buffer.

Column sum k of a set is the sum over all 48 channels of the weights of input k. The engine does not compute it: a wrong column sum fails the block's check.

Output stream
~~~~~~~~~~~~~

A committed block leaves as 4S beats. Beat j carries, in byte t, tile t's result for entry j, which is channel 4t + (j mod 4) of pixel slot floor(j/4). Blocks leave in order, each committed block exactly once, and a rejected block never leaves. ``out_ready`` may be low for any time. Back-pressure stalls the engine once the output buffers are full, and loses nothing.

Replay and fault
~~~~~~~~~~~~~~~~

Blocks are numbered from 0 after a core reset, modulo 2^16. When block n is rejected, the engine drops block n and all later work, holds ``act_ready`` and ``wgt_ready`` low, and raises ``replay_valid`` with ``replay_block`` = n until ``replay_ready`` is seen high. The sources then send block n again from its first activation beat and the first weight set of block n.

From the edge at which ``replay_valid`` is first seen high until the replay handshake, each source may withdraw or change a beat that it offers. This is the one exception to the valid rule. A source may still offer the held beat at the handshake edge, and offers only beats of block n or later from the next edge on. A beat that the source kept offering unchanged from before the reject is therefore never taken as block n's first beat, because the source replaces it by the edge after the handshake, and the engine takes no beat before the second edge after the handshake.

``act_ready`` and ``wgt_ready`` stay low while the engine empties every pipeline of the dropped work. They are high again at the later of the second edge after the handshake and the 33rd edge after ``replay_valid`` is first high.

If block n is rejected again in the attempt that follows its replay request, the engine raises ``fault``, drops the block, sends no replay request and takes no further activation or weight beat until a core reset. Committed blocks that have not left yet still leave. ``fault`` stays high until a core reset.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_in_valid``
     - 1
     - in
     - byte valid
   * - ``ring_in_data``
     - 8
     - in
     - byte
   * - ``ring_out_valid``
     - 1
     - out
     - byte valid
   * - ``ring_out_data``
     - 8
     - out
     - byte

The ring has no back-pressure. Bytes pass the ring's entry stage in the top, tiles 0 to 11 and the top's node, one ``ring_clk`` cycle each, and leave 14 cycles after they entered.

A frame is three bytes on consecutive cycles with ``ring_in_valid`` high: command, address, data. Frames may follow one another without a gap. A cycle with ``ring_in_valid`` low ends a frame, and a frame cut short is passed on and carries out nothing, though a tile node has already set the done bit of its command byte.

.. list-table:: Command byte
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7
     - read
     - 1: read, 0: write
   * - 6
     - done
     - set by the node that carried out the frame; send 0
   * - 5 to 4
     -
     - send 0; a frame comes back with them as sent, except that bit 5 of a frame to the top's node always comes back 0 (the ring uses it on the way)
   * - 3 to 0
     - node
     - 0 to 11: tile; 12: top; 13 to 15: no node

The addressed node writes the data byte into the register, or for a read replaces it with the register's value, and sets the done bit. A tile node sets the done bit as the command byte passes, before it has seen the address, so a frame to a tile address that has no register comes back with done set and its data unchanged. The top's node, the last on the ring, sets it only for an address that has a register. A frame to node 13 to 15 comes back with done clear. Bits of a register that are not listed read as 0 and ignore writes. The ring takes frames from the tenth ``ring_clk`` edge after ``ring_rst_n`` rises.

Top node (node 12)
~~~~~~~~~~~~~~~~~~

The top's node lies at the end of the ring, after tile 11, so every frame that was sent before an apply command has reached its node before the apply is decoded.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``DEPTH_LO``
     - read, write
     - 0x47
     - staged K/8 - 1, bits 7 to 0
   * - 0x01
     - ``DEPTH_HI``
     - read, write
     - 0x00
     - staged K/8 - 1, bit 8 in bit 0
   * - 0x02
     - ``APPLY_LO``
     - read, write
     - 0x00
     - block index at which the staged values apply, bits 7 to 0
   * - 0x03
     - ``APPLY_HI``
     - read, write
     - 0x00
     - the same, bits 15 to 8
   * - 0x04
     - ``APPLY``
     - write; a read returns 0 with done set
     -
     - a write of any value issues the apply command
   * - 0x05
     - ``APPLY_STATUS``
     - read, write
     - 0x00
     - bit 0 pending; bits 1 to 3 the outcome of the last apply that has ended, one-hot: taken, late, cancelled; bit 4 refused (sticky); a write clears bit 4
   * - 0x08
     - ``CSUM_ERRORS``
     - read, write
     - 0x00
     - blocks rejected by the checksum check
   * - 0x09
     - ``REPLAYS``
     - read, write
     - 0x00
     - replay requests raised
   * - 0x0a
     - ``FAULTS``
     - read, write
     - 0x00
     - times ``fault`` was raised
   * - 0x0c
     - ``INJ_SLOT``
     - read, write
     - 0x00
     - slot whose slot sum is flipped, bits 7 to 0
   * - 0x0d
     - ``INJ_BIT``
     - read, write
     - 0x00
     - bit of the slot sum that is flipped, 0 to 35, bits 7 to 0
   * - 0x0e
     - ``INJ_ARM``
     - read, write
     - 0x00
     - write bit 0 = 1 to arm; reads 1 until the change is done
   * - 0x0f
     - ``ID``
     - read
     - 0x5c
     - identification

The depth is written as K/8 - 1 (0 to 511 for K = 8 to 4,096). The depth in force after a core reset is none: see Parameters.

Tile node (node t)
~~~~~~~~~~~~~~~~~~

Channel c of tile t (0 to 3) is output channel 4t + c. Its registers lie at 8c plus the offset below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 8c + 0
     - ``MULT_LO``
     - read, write
     - 0x00
     - staged multiplier, unsigned, bits 7 to 0
   * - 8c + 1
     - ``MULT_HI``
     - read, write
     - 0x00
     - staged multiplier, bits 15 to 8
   * - 8c + 2
     - ``SHIFT``
     - read, write
     - 0x00
     - staged right shift, bits 5 to 0
   * - 8c + 3
     - ``ZERO``
     - read, write
     - 0x00
     - staged zero point, signed
   * - 8c + 4
     - ``RELU``
     - read, write
     - 0x00
     - staged ReLU enable in bit 0
   * - 0x20
     - ``INJ_ENTRY``
     - read, write
     - 0x00
     - output entry whose drain is changed, 0 to 4S - 1, bits 6 to 0
   * - 0x21
     - ``INJ_BIT``
     - read, write
     - 0x00
     - injection code in bits 5 to 0: a bit of the product (0 to 43), a later step (44 to 47) or none (48 to 63); bits 7 and 6 are dropped and read 0
   * - 0x22
     - ``INJ_ARM``
     - read, write
     - 0x00
     - write bit 0 = 1 to arm; reads 1 until the change is done
   * - 0x24
     - ``RES_ERRORS``
     - read, write
     - 0x00
     - output entries that failed the residue check
   * - 0x25
     - ``STATUS``
     - read, write
     - 0x00
     - bit 0 locked; bit 1 a staged write dropped while locked (sticky); a write clears bit 1
   * - 0x27
     - ``ID``
     - read
     - 0x5c
     - identification

Counters (``CSUM_ERRORS``, ``REPLAYS``, ``FAULTS``, ``RES_ERRORS``) are 8 bits, stop at 255, and are cleared by a write of any value. Each event is counted exactly once, however close events come, except that an event still on its way across the clock domains when either reset is asserted may be lost. A reset of one domain alone never adds a count. An event raised while ``ring_rst_n`` is low, or before the ring takes frames again, may be lost. An event that the core raises after ``rst_n`` falls, before the reset reaches its logic, may still be counted although its output never shows.

Parameters
~~~~~~~~~~

Ring writes go to staged registers, which the engine does not use. To change parameters, the host writes the staged values of the top and of every tile that changes, the block index B at which they take effect (``APPLY_LO``, ``APPLY_HI``), and then writes ``APPLY``.

As the ``APPLY`` frame passes each tile, the tile locks its staged registers. A write to a locked staged register is dropped and sets ``STATUS`` bit 1. At the top's node the command becomes pending (``APPLY_STATUS`` bit 0). A second write to ``APPLY`` while one is pending is refused and sets bit 4. The pending command then ends in one of three ways, and its outcome is shown in bits 1 to 3:

- taken: the engine holds back block B's first activation beat until block B - 1 has committed, then every tile copies its staged registers into its active ones at once, and the top switches K. Block B and every later block, and any replay of them, use the new values.
- late: block B had already started when the command reached the core side, or B lies 32,768 or more blocks ahead. Nothing changes.
- cancelled: the command reached the core while the core was in reset. That is so for a command that became pending at least three ring cycles before ``rst_n`` rose, and never for one that became pending after it rose. One that became pending in between is either cancelled or taken up after the reset like one written then. A core reset cancels the command whatever the tiles' locks, and nothing changes, unless the core had already taken the command or found it late before the reset. The outcome is set once the core has left reset, and while ``rst_n`` is low bit 0 stays high.

In every case the tiles unlock, whenever a core reset comes. Bit 0 falls once the outcome is set. An apply therefore never lands between a block and its replay.

A core reset does not undo the take, or the unlock of a late command, once the core has sent it to the tiles. Every tile still receives it, and the apply ends taken or late, so bit 0 can fall while ``rst_n`` is low. The reset clears the active parameters all the same, and the host writes an apply for block 0 as after any core reset.

Every tile unlocks in the ring cycle in which bit 0 falls or in the next one, and its lock handshake with the core ends two or three ring cycles after that. A host that reads bit 0 low before it writes ``APPLY`` again sends a frame that reaches tile 0 later still. A frame sent sooner meets the ending apply in one of three ways, according to where it is when bit 0 falls and the tiles unlock:

- The frame reaches the top's node while bit 0 is still high, and is refused.
- The frame passes each tile after that tile has unlocked. A tile whose handshake has not yet ended when the frame passes locks again as soon as it has, and drops staged writes from the frame on (``STATUS`` bit 0 reads 1). The new command goes on like any other.
- The frame passes one or more tiles while they are still locked, and reaches the top's node after bit 0 has fallen. These tiles stay unlocked and take staged writes, and the new command stays pending until they are locked. They are tiles 0 to j, because the frame passes tile 0 first. Another ``APPLY`` frame locks them and is refused, and the command then goes on and copies the staged values as they are at its take. Block B is held meanwhile, unless the command is late.

While a command waits for tiles that its own frame passed still locked, every ``APPLY`` frame in the ring holds the command until the frame has passed the top's node, whether it entered before or after the command became pending. The frame that locks the missing tiles is therefore always refused, even when its locks complete the command while it is on its way, and the command ends only after that frame has passed every tile. A late command waits for that frame in the same way and then ends late. Such a command is held for as long as ``APPLY`` frames keep entering the ring.

A host that writes ``APPLY`` without reading bit 0 first can tell the last case from ``STATUS`` bit 0, which reads 0 in some tile while ``APPLY_STATUS`` bit 0 reads 1.

After a core reset there are no active parameters. The engine holds ``act_ready`` and ``wgt_ready`` low until an apply naming block 0 has been taken, so the host writes an apply for block 0 after each core reset. A ring reset alone clears the staged registers, the counters and any pending apply (whose outcome is then lost), and leaves the active parameters in the core unchanged.

Injection
~~~~~~~~~

A tile's injection changes the first drain of entry ``INJ_ENTRY`` that follows the arming, once, in the step that ``INJ_BIT`` selects. The equations are in the specification (Injection into the requantizer).

.. list-table::
   :header-rows: 1

   * - ``INJ_BIT``
     - Change
     - Residue checks that fail
   * - 0 to 43
     - bit ``INJ_BIT`` of the product inverted
     - product, shift
   * - 44
     - the product check's predicted residue taken with bit 0 inverted
     - product
   * - 45
     - bit 0 of the rounding sum inverted
     - shift
   * - 46
     - bit 0 of the zero-point sum inverted
     - zero point
   * - 47
     - bit 0 of the clamped result inverted as the clamp check reads it
     - clamp
   * - 48 to 63
     - none
     - none

For codes 0 to 47 the changed entry's residue verdict fails, ``RES_ERRORS`` counts one entry, and the block is rejected like any other, so that its replay passes, or ``fault`` is raised if the block was already a retry. A code from 48 to 63 changes nothing and rejects nothing, but still uses up the arming. In every case ``INJ_ARM`` falls after the drain of the entry. Writing ``INJ_ARM`` with bit 0 clear has no effect. The top's injection flips bit ``INJ_BIT`` of the twelve tiles' total for slot ``INJ_SLOT`` at the first checksum compare of that slot that follows the arming, once. Writes to ``INJ_ENTRY``, ``INJ_SLOT`` or ``INJ_BIT`` while armed are dropped. A correct engine then rejects the affected block and replays it, and the replay passes. An ``INJ_SLOT`` of S or more, or an ``INJ_ENTRY`` of 4S or more, matches nothing, so the arming stays until a ring reset; a top ``INJ_BIT`` of 36 or more flips no bit and is used up at the next compare.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - bypasses the reset synchronizers and enables the scan outputs
   * - ``scan_in``
     - 161
     - in
     - chain inputs
   * - ``scan_out``
     - 161
     - out
     - chain outputs, low while ``test_mode`` is low

Chains 0 to 143 are the tiles' (tile t has chains 12t to 12t + 11, of which the last is on ``ring_clk``). Chains 144 to 159 are the top's on ``clk`` and chain 160 the top's on ``ring_clk``. Each holds at most 500 flops. In functional use ``scan_en`` and ``test_mode`` are low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write to a staged register while its tile is locked
     - dropped, ``STATUS`` bit 1 set
   * - ``APPLY`` frame that reaches the top's node while an apply is pending
     - refused, ``APPLY_STATUS`` bit 4 set, and the pending one goes on. If the pending one waits for tiles that its own frame passed still locked, it is held while the frame is in the ring, so the frame is refused even when its locks complete the pending one, and those locks serve the pending one
   * - ``APPLY`` frame that passes a tile in the two or three ring cycles after the tile unlocked from the previous apply
     - the tile locks again when its handshake has ended, and drops staged writes from the frame on; the new apply goes on like any other
   * - ``APPLY`` frame that passes a tile still locked for the previous apply, and reaches the top's node after that apply has ended
     - the tile stays unlocked and takes staged writes, and the new apply stays pending until another ``APPLY`` frame locks the tile. That frame holds the apply while it travels, so it is always refused, and the apply ends only after the frame has passed every tile
   * - apply naming a block that has started, or that is only replayed
     - late, nothing changes
   * - ring reset while an apply is pending
     - the command is dropped with its outcome, and the core keeps its active values; if the core had already taken it, the new values stay in force; a ring reset within three core cycles of an apply with take can leave a tile with partly reset values, so the host applies again after a ring reset
   * - core reset while an apply is pending
     - cancelled, whatever the tiles' locks, if it became pending at least three ring cycles before ``rst_n`` rose (Parameters), unless the core has already sent the take or the unlock (next row). The cancel waits until every ``APPLY`` frame in the ring has passed every tile and its relocks have landed (17 ring cycles from the entry of its data byte), so a tile that a frame passed in the two or three ring cycles after the tile unlocked from the previous apply has locked again by then. The outcome is set once the core has left reset, and every tile unlocks
   * - core reset at any point after the core has sent an apply's take, or a late command's unlock, to the tiles
     - the reset does not stop it: every tile receives it and unlocks, and the apply ends taken or late, so bit 0 can fall while ``rst_n`` is low. The reset clears the active parameters, and block 0 uses the values of the apply for block 0 that the host writes after the reset
   * - injection register written while armed
     - dropped, including a write to ``INJ_BIT`` that would select another step
   * - ``INJ_ARM`` written with bit 0 set while armed
     - no effect; the arming in force keeps its entry and code
   * - ring reset while armed
     - ``INJ_ENTRY``, ``INJ_BIT`` and ``INJ_ARM`` clear, and the core drops the arming within three core cycles of ``INJ_ARM`` clearing; a drain of the entry that reached the multiply stage before that is still changed as its code says, and its block is rejected
   * - core reset while armed
     - drains in flight are dropped, and the first drain of the entry after the reset is changed. Where a drain had already been changed before the reset and ``INJ_ARM`` still reads 1, the order is free: the core may take the arming again and change a second drain, and a changed drain that the reset drops is not counted, so ``RES_ERRORS`` can rise by none, one or two. The top's arming is kept for the first compare of its slot after the reset
   * - changed drain in the work that a reject drops
     - the drain is still changed and counted in ``RES_ERRORS``, and the arming is used up; the hub ignores its verdict, and the replay is not changed
   * - arming that meets a drain of the same entry
     - a drain that reaches the multiply stage before the core has seen the arming is not changed, and the next drain of the entry, in the next block or the replay, is; the arming is never split between two drains
   * - ``DEPTH_LO``, ``DEPTH_HI``, ``APPLY_LO`` or ``APPLY_HI`` written while an apply is pending
     - kept for the next apply; the pending one keeps the values it had when ``APPLY`` was written
   * - apply naming a block other than 0 after a core reset
     - waits for a block that never starts, so both streams stay stopped; a core reset cancels it and a ring reset drops it
   * - reject while ``out_ready`` is low
     - the rejected block's outputs are dropped; committed blocks wait and leave in order
   * - reject while both input streams run
     - beats taken after the reject, and those held in the engine, are dropped; the source sends them again after the replay handshake
   * - weight beat for a tile whose beat of the current set has arrived
     - replaces it
   * - ``wgt_tile`` 13 to 15
     - taken and dropped
   * - activation beat while no weight set is complete
     - waits in the input buffer; ``act_ready`` falls when the buffer is full
   * - core reset in mid-transfer
     - every block in flight is dropped, ``fault`` and the block numbering clear, the ring registers stay
   * - ring reset in mid-frame
     - the frame is lost; the core keeps running
   * - event at the same edge as a counter clear
     - the clear wins and the event is lost

Tile partition
--------------

``conv_tile`` is hardened once and placed twelve times. The top drives every tile input from a register of its distribution and takes every tile output into a register of its spine, and each tile output comes straight from a flop. A tile input reaches its first flop through at most a load enable. The load enables of the weight buffers and of the activation register are clock gates, which see the clock about 165 ps before their registers, so ``wgt_valid``, ``wgt_wsel`` and ``act_valid`` have the least margin of the tile's inputs. Edge 0 below is the edge at which the tile's input registers take an operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``ring_clk``
     - 1, 1
     - in
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - 1, 1
     - in
     - synchronous resets of each domain, active low, from the top's reset stages
   * - ``tile_id``
     - 4
     - in
     - ring node address, tied at the top
   * - ``act_valid``
     - 1
     - in
     - accumulate operation
   * - ``act_data``
     - 64
     - in
     - activation beat
   * - ``ctl_slot``
     - 5
     - in
     - pixel slot of an accumulate, sum or drain operation
   * - ``ctl_first``
     - 1
     - in
     - accumulate: the first weight set of the block, so the slot is loaded instead of added to
   * - ``ctl_wsel``
     - 1
     - in
     - accumulate: the weight buffer to use
   * - ``ctl_sum``
     - 1
     - in
     - read-back operation of slot ``ctl_slot``
   * - ``ctl_drain``
     - 1
     - in
     - drain operation of channel ``ctl_chan`` of slot ``ctl_slot``
   * - ``ctl_chan``
     - 2
     - in
     - drain: the channel
   * - ``ctl_apply``, ``ctl_apply_take``
     - 1, 1
     - in
     - apply operation; take: copy the staged parameters, else only unlock
   * - ``ctl_rel``, ``ctl_rel_entry``
     - 1, 7
     - in
     - release read of an output entry
   * - ``wgt_valid``, ``wgt_wsel``
     - 1, 1
     - in
     - weight beat for this tile, and the buffer it loads
   * - ``wgt_data``
     - 256
     - in
     - weight beat, shared by all tiles
   * - ``sum_valid``, ``sum_data``
     - 1, 30
     - out
     - slot sum of the four channels, signed
   * - ``res_valid``, ``res_error``
     - 1, 1
     - out
     - residue verdict of one drained entry
   * - ``out_valid``, ``out_data``
     - 1, 8
     - out
     - output byte of a release read
   * - ``res_staged``
     - 1
     - out
     - the tile's staged parameters are locked for an apply and the tile has not yet acknowledged an apply operation, seen on ``clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring to the next node
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 12, 12
     - in, out
     - chains 0 to 10 on ``clk``, chain 11 on ``ring_clk``

At most one of ``act_valid``, ``ctl_sum``, ``ctl_drain`` and ``ctl_apply`` is high in a cycle. ``ctl_rel`` and ``wgt_valid`` are independent of them and of each other.

.. list-table:: Tile operations
   :header-rows: 1

   * - Operation
     - Effect
     - Edge
   * - accumulate
     - for each channel c, the eight products of ``act_data`` with buffer ``ctl_wsel``'s weights of channel c are added to slot ``ctl_slot`` of accumulator bank c, or loaded into it when ``ctl_first`` is high
     - 4
   * - sum
     - ``sum_data`` is the sum of the four banks' slot ``ctl_slot`` as read at edge 4, with ``sum_valid`` high for one cycle
     - 5
   * - drain
     - bank ``ctl_chan``'s slot ``ctl_slot`` is read at edge 4 and requantized with that channel's active parameters into output entry 4·slot + chan
     - written at 10
   * - drain verdict
     - ``res_valid`` high for one cycle, with ``res_error`` high if any residue check of that entry failed
     - 11
   * - release
     - ``out_data`` is output entry ``ctl_rel_entry``, with ``out_valid`` high for one cycle
     - 1
   * - apply
     - with take, active parameters are loaded from the staged ones if the tile's synchronized lock is set; then the lock is released
     - 1
   * - weight beat
     - buffer ``wgt_wsel`` is loaded from ``wgt_data``
     - 0

The top keeps these orders, so the tile needs no checks of its own: an accumulate that reads a weight buffer is issued at least one cycle before a weight beat that loads the same buffer; a drain that writes entry i follows the release read of entry i of the previous block; an apply follows the last drain of the block before. Reads at edge 4 see every write made up to that edge, so operations may follow one another in consecutive cycles in any order.

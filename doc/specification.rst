Santolina-CONV specification
============================

Santolina-CONV computes 48 output channels of an INT8 convolution for a block of S pixels, checks the result with an algorithmic checksum and a modulus-7 residue code, and requantizes it to INT8. It is built from twelve copies of one hardened tile, ``conv_tile``, and a top level, ``santolina_conv``, in ASAP7 at 1.06 GHz (0.943 ns). Ports, frames and registers are in the interface document. The reference model in ``model/`` defines every output bit, and the equations below are the ones it implements.

Arithmetic
----------

Tile t owns channels 4t to 4t + 3. S is the package parameter ``SLOTS``, 18 in this build: the first synthesis of the tile at S = 16 gave 16,946 cells against the plan's 28,000, and one slot moves only about 300 cells, so S was set to the top of its range of 14 to 18 (runs/). A weight set is one slice of eight reduction inputs for all 48 channels. A block is S pixel slots at depth K, a multiple of 8 from 8 to 4,096, processed as K/8 weight sets.

For channel c, pixel slot s and set j, with weights w and activations a as signed bytes:

.. math::

   \mathrm{acc}_{c,s} = \sum_{j=0}^{K/8-1} \sum_{k=0}^{7} w_{j,c,k} \, a_{j,s,k}

The accumulator is 28 bits signed. It cannot overflow, since 4,096 products of at most 2^14 in magnitude reach 2^26.

The top keeps a checksum lane of S slots, 36 bits signed, fed from the column sums of each set:

.. math::

   \mathrm{lane}_s = \sum_j \sum_{k=0}^{7} \mathrm{col}_{j,k} \, a_{j,s,k}, \qquad \mathrm{col}_{j,k} = \sum_{c=0}^{47} w_{j,c,k}

At block end each tile sends for each slot the sum of its four accumulators (30 bits signed), and the top adds the twelve sums and compares the total with the lane. With correct column sums the two are equal, so a mismatch in any slot rejects the block.

Requantization
~~~~~~~~~~~~~~

Each accumulator value a is requantized with its channel's multiplier m (16 bits unsigned), shift n (6 bits, 0 to 63), zero point z (8 bits signed) and ReLU flag:

.. math::

   p &= a \cdot m \quad (44 \text{ bits signed}) \\
   q &= \begin{cases} p & n = 0 \\ \lfloor (p + 2^{n-1} - [p < 0]) / 2^n \rfloor & n \ge 1 \end{cases} \\
   r &= q + z \\
   y &= \min(127, \max(-128, r)), \text{ then } y = \max(y, z) \text{ with ReLU}

The shift rounds half away from zero: -1.5 becomes -2 and 2.5 becomes 3. For n of 44 and more, q is 0.

The residue check works modulo 7 beside the datapath, from the residues of a and m computed at the requantizer's input. It checks four steps of each entry, and any failure sets the entry's residue error:

- the product: p mod 7 equals (a mod 7)(m mod 7) mod 7;
- the shift and rounding: with t = p + 2^(n-1) - [p < 0] for n of 1 and more, the quotient q and the remainder l = t mod 2^n recombine as q·2^n + l - (t - p) ≡ a·m (mod 7);
- the zero point: r ≡ q + z (mod 7);
- the clamp: the checker decides independently from r whether the result is r, 127, -128 or z, and the output must be that value, with y ≡ r (mod 7) when it is r.

Each check compares what its step produced with what the previous step handed on, except the shift check, which compares the recombined value with a·m rather than with p. A wrong product therefore fails both the product check and the shift check, while a wrong q, l, r or y fails only the check of its own step.

Injection into the requantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A correct requantizer never fails a residue check, so each tile can change one drain on request (interface document, Injection). The arming picks an output entry and a code, and the first drain of that entry that reaches the requantizer's multiply stage with the arming pending carries the change. The code selects the step:

.. list-table::
   :header-rows: 1

   * - Code
     - Change to the drain
     - Checks that fail
   * - 0 to 43
     - bit ``code`` of p inverted
     - product, shift
   * - 44
     - the product check's predicted residue (a mod 7)(m mod 7) mod 7 taken with bit 0 inverted; p and every later value stay correct
     - product
   * - 45
     - bit 0 of t inverted, with t = p for n = 0; q and l are then taken from the changed t, so l (n of 1 and more) or q (n = 0) changes by one
     - shift
   * - 46
     - bit 0 of r inverted; the clamp and its checker both read the changed r, so y follows it
     - zero point
   * - 47
     - bit 0 of the clamp's result inverted where the checker reads it; the output byte is correct
     - clamp
   * - 48 to 63
     - none
     - none

Inverting bit 0 changes a value by one and so changes its residue, and it turns a predicted residue into a value that the computed residue does not equal, so each code fails its checks for every operand. The change rides with the drain through the requantizer's stages, so a later drain or arming cannot move it to another entry.

Block schedule
--------------

The top's sequencer issues one operation a cycle to all tiles through the distribution stages, in one ordered stream: the accumulates of block n, then its S sums, then its 4S drains, then the accumulates of block n + 1. Because every tile and the checksum lane take the stream in the same order, the stream itself keeps the accumulators free of hazards and no tile needs a scoreboard.

.. list-table::
   :header-rows: 1

   * - Phase
     - Operations
     - Condition for each operation
   * - accumulate
     - K·S/8, slot by slot within each set
     - an activation beat is waiting and the set's weights are complete
   * - read-back
     - S sums, slot 0 to S - 1
     - none
   * - drain
     - 4S drains, channel 0 to 3 of slot 0, then of slot 1, and so on
     - the previous block has committed and its release read of the entry has been issued, or its release has finished
   * - release
     - 4S release reads, overlapped with the next block
     - the block has committed, and the output collector has a free entry

A block therefore takes K·S/8 + 5S cycles of the stream, and the sustained block time is that with no bubble, within the limit of K·S/8 + 5S + 9 (1,395 at S = 18 and K = 576). The activation input buffer fills while the drain runs, so the next block's first accumulate follows the last drain in the next cycle. The weights of the next block's first set load into the free buffer during the current block's last set, and its second set into the other buffer once the last accumulate of the current block has been issued.

Weight sets are double-buffered in every tile and in the checksum lane. A buffer is free from the cycle after the last accumulate that uses it has been issued. Its set is complete when all thirteen beats have been issued to it.

Latencies
~~~~~~~~~

An activation beat taken at edge H, with the activation input buffer empty and no stall, is issued at edge H + 1, passes two distribution stages (H + 2, H + 3), is loaded into the tile at H + 4, and is added into its accumulators at edge H + 8. This accumulate latency of 8 is the figure from which the testbench times the verdict. When the input buffer held a beat, the write comes one edge later.

The checksum verdict of a block follows its last accumulator write W:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - W + 1 to W + S
     - sums of slots 0 to S - 1 read in the tiles
   * - W + S + 1
     - slot sum of slot S - 1 in the tile's output flop
   * - W + S + 3
     - two spine stages to the hub
   * - W + S + 5
     - twelve-input adder tree and compare, two stages
   * - W + S + 6
     - reject register at the hub
   * - W + S + 7
     - ``replay_valid`` register at the west edge

``replay_valid`` is therefore seen high at edge W + S + 8, or S + 9 after the beat's handshake-derived write time when the input buffer held a beat. The limit is S + 9 (27 at S = 18). The block's checksum decision is taken once, after its last slot, so the time is the same wherever the mismatch lies. At S = 14 and 16 the same pipeline gives 22 and 24 against limits of 23 and 25.

A drained entry's residue verdict reaches the hub at tile edge 11 plus the two spine stages. The block commits when its checksum verdict passed and all 4S verdicts of every tile passed.

Commit, replay and fault
------------------------

A block is rejected at its checksum verdict, or at the end of its drain if any residue verdict failed. On a reject of block n the hub:

- raises ``replay_valid`` with ``replay_block`` = n from the reject register, without waiting for the flush;
- drops ``act_ready`` and ``wgt_ready``, marks both weight buffers of every tile and of the lane free, and returns the sequencer to the first accumulate of block n;
- drops every beat in the activation and weight input buffers, and every beat taken, from the reject until ready rises again, because ready falls one edge after the reject register and a beat taken at that edge would otherwise be issued as the replayed block's first;
- ignores every sum and residue verdict that returns for 32 cycles, which covers the longest operation in flight (a drain: issue, two distribution stages, eleven tile edges, two spine stages);
- keeps the release of the last committed block going.

Operations already in the distribution stages are not recalled. They land in the tiles before any operation of the replay, because the stream is ordered, and the replay's first set loads every slot afresh. ``act_ready`` and ``wgt_ready`` rise again once the 32 cycles have passed and the replay handshake is done. The sources may withdraw offered beats between the reject and the handshake (interface document, Replay and fault), so no beat from before the reject is taken for the replay.

The attempt of block n that follows its replay request is its retry. A reject of a retry raises ``fault``: the block is dropped, no replay is requested, both input streams stay stopped until a core reset, and committed blocks still leave. A retry that commits ends the retry state.

Releases run one block at a time. When block n commits, its 4S release reads are issued against credits of the output collector, and the drains of block n + 1 follow them entry by entry. The round trip from a release read's issue through the distribution, the tile and the spine to the freed entry is 9 cycles, so the collector holds 9 beats (an 8-entry FIFO and the ``out_data`` register) with 9 credits, and the release runs at one beat a cycle while ``out_ready`` is high.

Protocol models
---------------

The commit, reject, replay and fault protocol is model-checked with rumur in two Murphi models in ``model/protocol/``. ``make model`` builds and runs both into ``build/murphi/`` and fails if either reports an error. Both are taken at the smallest size at which requests meet: S = 2 slots, K = 8 (one weight set a block) and at most two check mismatches.

Message model
~~~~~~~~~~~~~

``messages.m`` covers the messages between the engine, an upstream source with rewind, a downstream sink and the checks. The engine accepts and accumulates beats, sends each block to the checks, and commits, rejects, requests a replay or raises ``fault`` on the verdicts. The source may hold an offered beat across ``replay_valid``, withdraw or change it until the replay handshake, and offers only beats of the replayed block or later from the handshake on. It may still offer the held beat at the handshake edge. The sink takes output beats at any time. Checksum and residue mismatches are chosen freely. A message that its receiver does not expect in its present state is an error. One input stream stands for both the activation and the weight stream, and a block has two output beats.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` follows the commit pipeline edge by edge. It contains the activation and weight input buffers (2 beats each), the ordered stream of accumulates, sums and drains, the weight buffers, the accumulator slots, the output entries of a tile with the drain and release order, the release against the 8 credits of the collector's FIFO, the checksum verdict at W + S + 6 at the hub and the residue verdict 17 edges after its drain, ``replay_valid``, ``act_ready`` and ``wgt_ready`` as west-edge registers, the flush, the retry state and ``fault``. The distribution, tile and spine stages are modelled as ages of an operation after its issue. The flush is cut from 32 cycles to 17 edges, the longest operation in flight. A weight set is one beat.

Both models leave out the apply command, the parameters, the register ring, resets and the data values. Data is represented by the block and replay count that produced it.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - no output of a rejected block leaves
     - the sink compares every beat with the replay count at which its block committed
   * - committed outputs leave in block order, each exactly once
     - the sink checks block and entry order, and every committed block has left when the run ends
   * - no output beat carries data overwritten by a later block (R1)
     - the release reads the entry tag written by the drain
   * - no beat accepted before the reject is used by the replay (R3)
     - every accumulate checks the beat's block, slot and replay count and the weight set's block
   * - ``fault`` rises only after a reject of a retry, and always then
     - invariants on a count of rejects per block
   * - no verdict of dropped work is counted
     - assertion at each verdict outside the flush
   * - no deadlock
     - rumur's deadlock check, and the liveness property that the run can always finish or reach ``fault``

A finished run restarts the model, so that a state from which nothing can proceed is reported as a deadlock.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time (4 threads)
   * - ``messages.m``
     - 3 blocks
     - 5,285
     - 14,681
     - 0.03 s
   * - ``pipeline.m``
     - 2 blocks
     - 37,298
     - 608,309
     - 19 to 28 s

The pipeline model at three blocks, even without the liveness property, had explored 10.2 million states with 0.8 million still queued after five minutes, so it is checked at two blocks and the three-block cases are left to the message model.

Findings
~~~~~~~~

The drain condition of the block schedule, as first written ("the previous committed block has released the entry"), lets block n + 1 drain over block n's entries while block n still waits for its residue verdicts. At S = 2 and K = 8 the first output beat of block 0 then carries block 1's data. At S = 16 the timing hides it, because block n + 1 reaches its first drain 33 edges after block n's last drain and block n commits after 17. A drain of entry i of block n + 1 must therefore wait until block n has committed and its release read of entry i has been issued.

Emptying the input buffers once at the reject is not enough, because ``act_ready`` and ``wgt_ready`` fall one edge after the reject register. A beat taken at that edge stays in the buffer and is issued as the replayed block's first beat, before the replay handshake. The input buffers must drop every beat from the reject until ready rises again.

Setting ``STRICT_DRAIN`` or ``FLUSH_CLEARS_BUFFERS`` to false in ``pipeline.m`` reproduces each counterexample.

The message model found no violation. It fails at once if the engine takes a beat before the replay handshake, so both the source's window and the engine's ready rule are needed.

The following choices were made where the protocol left them open:

- The residue reject register is written one edge after the last residue verdict reaches the hub.
- Verdicts are taken in block order. At S = 2 and K = 8 the residue decision of block n and the checksum decision of block n + 1 fall on the same edge, and the commit of n ends its retry state before the reject of n + 1 is judged.
- ``act_ready`` and ``wgt_ready`` are set from the hub state of the previous edge, so they are first seen high two edges after the handshake.
- The sequencer's operation at the reject edge is issued from its old state and is part of the dropped work.

Parameters and test hooks
-------------------------

Parameters and the apply command are described in the interface document. On the core side:

- The top synchronizes the apply request once and latches the block index and depth with it.
- The command is late if (B - N) mod 2^16 is 2^15 or more, where N is the next block that has never started. An apply for N itself is not late. A late command ends as the unlock below states.
- Otherwise the sequencer waits until block B is next. It holds B's first accumulate until block B - 1 has committed and every tile shows ``res_staged``, then issues an apply operation with take to all tiles and switches K.
- A late command still sends an apply operation without take once every tile shows ``res_staged``, so that the tiles unlock. A cancelled command sends it once no hold is up and no ``APPLY`` frame is timed (below), and a tile that is not locked ignores it.
- A tile's ``res_staged`` is high while its lock is seen and its last apply operation is not yet acknowledged, so it falls one core cycle after the operation reaches the tile, before the top's own acknowledge rises. A request that follows therefore never sees the previous apply's levels.
- After a core reset the engine is not configured, and both input streams stay stopped until an apply for block 0 is taken. A request that is already present when the core comes out of reset is cancelled.
- The top's acknowledge and result, the valid bit of an apply operation in the distribution stages and at the tile's input, each tile's lock acknowledge, and every synchronizer of the handshake have no core reset. The ring side ends an apply on the top's acknowledge and then reads the result, and each tile's ring side unlocks on its own tile's acknowledge, so a reset that cleared any of them after the top had acknowledged would end the apply with no outcome or leave tiles locked. The top's acknowledge rises at the edge that loads the operation into the sequencer's issue register, and both are gated by the same staged core reset, so an operation leaves exactly when the acknowledge rises. Each acknowledge falls once its request has fallen, and the core takes a request only while its own acknowledge is low, so a request still up after a reset that followed the acknowledge is not cancelled. An operation that has left the sequencer therefore reaches every tile, whose parameters the reset still clears.

Each tile qualifies its copy with its own synchronized lock level, which the ``APPLY`` frame sets as it passes. Since that frame passes every tile before the top's node decodes it, every tile's lock is set at least one ring cycle before the top's request, unless the frame passed a tile while that tile was still locked for the previous apply. Such a tile stays unlocked, and the new command waits for it until another ``APPLY`` frame locks it (interface document, Parameters).

The top's node tells this case from the frame itself. A tile that is locked and has not yet had its lock acknowledged sets bit 5 of the command byte of every frame to the top's node that passes it, and the top's node clears the bit before the frame leaves the ring. A new command whose frame arrives with bit 5 set waits for tiles that are still unlocked. The ring's entry stage times every ``APPLY`` frame for 17 ring cycles from the cycle in which its data byte enters: 13 cycles to reach the top's node, and a relock at tile 11 that lands up to three cycles after the frame passed it. While a waiting command is pending and any ``APPLY`` frame is timed, the hold is high. The hold reaches the core through a two-flop synchronizer, and while it is high the sequencer neither takes nor unlocks. Every command raises its request one ring cycle after the hold can have risen for it, so that the core sees the hold first when a frame is already in the ring as the command becomes pending. A synchronizer is enough for a frame that enters once the request is up, because that frame locks its first tile a ring cycle after it enters, and the lock reaches the core's ``res_staged`` several core cycles after that. The pending command therefore cannot end before the frame has reached the top's node, and the frame is refused.

A cancel sends its unlock without waiting for every tile's ``res_staged``, so that it never waits for another frame, and a tile that a frame passed in the two or three ring cycles after it unlocked from the previous apply relocks only when its handshake has ended. A second level, high while any command is pending and any ``APPLY`` frame is timed, crosses to the core in the same way, and a cancel waits while it is high, so that every such relock has landed before its unlock.

Error events cross from the core to the ring as a request that the ring side acknowledges (four-phase). The core counts events still waiting. The ring side counts a rising edge of its synchronized request, and its edge detector follows the synchronizer during a ring reset, so a reset of either domain alone adds no count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``func``
     - 0.943 ns (0.8695 ns in the 1.15 GHz grade)
     - 28 ps, 8 ps
   * - ``clk``
     - ``shift``
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - both
     - 10 ns
     - 300 ps, 8 ps

The clocks are asynchronous. Each reset is synchronized in the top by two flops of the library's asynchronous-reset flop, so it asserts at once and releases on the clock, and reaches the tiles and the top's own registers through two equal register stages as a synchronous reset. Each tile registers its resets once more at its inputs, so tile registers leave reset one edge after the top's. The reset synchronizers are outside the scan chains and are bypassed by ``test_mode``. Control outputs are gated by every stage of their domain's reset, so that they are low before any clock edge and stay known after. Every clock gate whose registers have a reset is enabled during reset.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Every flop but the reset synchronizers' is a scan flop with a synchronous reset. Chains hold at most 500 flops, never mix clocks, and their outputs at the top are gated by ``test_mode``. Every register of four bits or more with a load enable is clock-gated through the clock-gate wrapper, whose test enable is ``scan_en``.

Floorplan
---------

The die is an L: a square of side W with its north-east quarter removed for the accelerator's weight-buffer partition. Tiles 0 to 3 form the north-west group, 4 to 7 the south-west and 8 to 11 the south-east, each a 2 by 2 group with channels of 10 um between its tiles. The top's own logic lies in a spine along the seams between the groups: a west arm from the middle of the west edge to the notch corner and a south arm from the notch corner to the middle of the south edge, both 24 um wide, and arms of 12 um along both notch edges. The hub, around the notch corner, holds the sequencer, checksum lane, verdict unit and commit control. These units need about 1,100 um2 before buffering, more than the 430 um2 of rows where the arms cross, so they spread along the arms next to the corner. Each group's distribution stages are held in a strip 8 um deep along the edge of the arm that its tiles' inputs face, and its spine stages in a strip along the arm beside their outputs. A placement region keeps every other cell out, so the rest of each arm is left to the hub's units and the repair buffers. Activations, the ring, replay and fault enter at the west arm's end, weights on both notch edges beside the hub, and outputs leave at the south arm's end.

A tile has its inputs on its south edge and its outputs, ring and scan on its east edge. The north-west group is placed R0, the south-west group MX and the south-east group R180, so that every group faces the spine. The ring passes the tiles in index order.

The tile outline is the first scan netlist's cell area, times the growth from scan netlist to routing measured on the first layout, divided by 0.58. At the plan's 28,000 cells of about 0.12 um2 and 15% growth that gives 6,660 um2, a tile of about 82 um, and with the review's 24% growth about 93 um. W is then 4 tile sides plus two channels, the west and south arms and the port margin: about 4 x 93 + 2 x 10 + 24 + 14, or 430 um. The figures are replaced by the measured ones at the first synthesis and layout (runs/).

Outline
~~~~~~~

The outline is derived from the frozen RTL. The tile's first scan netlist has 3,216.1 um2 of cells. The core side is the square root of that area, times the growth to routing, over 0.58, rounded up to whole rows of 0.27 um, and the die adds 1.08 um on each side:

.. list-table::
   :header-rows: 1

   * - Core rows
     - Tile side
     - Growth to routing
     - Routed utilization
   * - 294
     - 81.54 um
     - 15.3%
     - 58.9%
   * - 296
     - 82.08 um
     - 13.1%
     - 56.9%

Growth rises as the core shrinks, since the denser tile takes more repair buffers, so 294 rows overshoot 58% and 296 rows are the outline that 58% gives. The tile is therefore 82.08 um square (6,737.1 um2). W is 4 x 82.08 + 2 x 10 + 24 + 14 = 386.32 um, rounded up to 386.64 um on the 0.54 um grid, so the bounding box of the L is 149,490.5 um2 and the L itself, without the notch, 112,117.9 um2. Both die areas are goals of the locked limits.

Size
~~~~

The requirements estimate about 350,000 placed cells. The design places 12 x 20,788 + 38,737 = 288,193 cells (tile and top of the release layout, run ``release-1.0``), with ``SLOTS`` at 18, the top of its range, and every function of the requirements in place. This total is the corrected planned size. The shortfall is in the tile: synthesis gives it about 12,000 cells fewer than the plan's 28,000 at every slot count of the range, and one slot moves only about 170 cells (run record Slot count). Placement, the tree and repair then bring it to 20,788. The design is neither padded nor cut to meet the estimate.

Inside a tile, data flows from the input edge: weight buffers and multipliers, the adder trees, the accumulator banks, then the requantizer and output buffer beside the output edge. Every accumulator, weight-register and slot-sum flop is placed by the slicing script in bit-ordered columns aligned with its adder tree before the rest of the tile is placed.

Budgets
-------

The period at the slow corner (SS, 0.63 V, 100 C) is 943 ps less 28 ps of uncertainty. Derates of 5% on cells and nets, early and late, take about 45 ps of a full-period path, and a scan flop about 18 ps more than a plain one, which leaves about 850 ps for clock-to-output, logic and setup. Each stage of the datapath is sized for that: one 8 by 8 multiply over two stages, one eight-input add, one S:1 read with a 28-bit add.

Port budgets come from the requirements: weights 330 ps outside the block, activations 470 ps, outputs 425 ps, replay and fault 470 ps, the ring 4.0 ns. Every input goes to a flop in the spine arm where it enters, and every output leaves from a flop there.

Tile ports are registered on both sides, so each crossing between the top and a tile has one full period for the top's wire: the tile's SDC gives inputs 70% of the period outside the tile and outputs 70%, which leaves 30% inside for the load enable and the clock-to-output.

The static IR drop of 3% per rail is shared as 1% inside a tile and 2% in the top. The top's M8 and M9 mesh is fed at bump sites about 50 um apart for each rail.

1.15 GHz speed grade
--------------------

The 1.15 GHz grade is release 1.1's design closed at a core period of 869.5 ps, 73.5 ps shorter than the 943 ps of the 1.06 GHz grade. Function, RTL, ring register map, scan chains and clock gating are those of release 1.1, and both levels keep release 1.1's outline, pins and pin order, so an SoC floorplan built for release 1.1 takes the grade unchanged. Uncertainty, derates, corners and the top's external port delays in picoseconds are the same in both grades, and scan shift and the ring stay at 100 MHz. The constraints take the period from the variable ``CLK_PERIOD_PS`` (943 ps when it is not set), so both grades read the same files.

Timing of release 1.1 at 869.5 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed tile and top were timed at 869.5 ps at the slow corner, with the layout flow's extracted wires and the final report's settings (``scripts/timing_classes.tcl``). Each failing setup endpoint is counted in the class that its endpoint, or for a port path its port, belongs to:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Failing endpoints
     - Worst slack (ps)
     - Planned fix
   * - ``conv_tile``
     - requantizer residue logic (``offset_sum_9`` to ``sum_residue_10``)
     - 47
     - -65.8
     - synthesis and repair at the new period, SLVT within the 25% share
   * - ``conv_tile``
     - products into the adder trees
     - 89
     - -61.3
     - as the requantizer
   * - ``conv_tile``
     - accumulate adders and bank read muxes
     - 22
     - -15.1
     - as the requantizer
   * - ``conv_tile``
     - slot sum
     - 1
     - -12.1
     - as the requantizer
   * - ``conv_tile``
     - tile ports under their budget (clock-gate enables)
     - 2
     - -9.4
     - port budget of the gate enables rederived below
   * - ``santolina_conv``
     - top ports (activation stream into its input buffer)
     - 99
     - -23.1
     - timing-driven placement of the top at the new period
   * - ``santolina_conv``
     - checksum lane
     - 1
     - -3.4
     - as the top ports
   * - ``santolina_conv``
     - distribution and spine, paths into the tiles, slot sums across the L, verdict unit, output collector
     - 0
     - +10.3 or better
     - none

In the two largest tile classes the launching registers sit behind clock gates whose branches reach them about 50 to 65 ps after the capturing registers, and the adder chains were mapped for 943 ps. Both are settled by a new layout from synthesis on: no path in the table is deeper than a layout at the new period can close, so the RTL is unchanged.

Port budgets
~~~~~~~~~~~~

Tile inputs and outputs keep 70% of the period outside the tile, so the budgets follow the period: 608.7 ps outside and 260.9 ps inside. The exception is the three inputs that enable clock gates (``act_valid``, ``wgt_valid``, ``wgt_wsel``). A gate sees the clock about 160 ps before the mean arrival at the registers, so of the 260.9 ps inside, the enable path and the gate's setup have about 100 ps, and it missed by 9.8 ps on the first layout of the grade. The top delivers these three inputs early: on release 1.1's top timed at 869.5 ps, their worst slack into the tiles is +84.0 ps (``wgt_wsel``), +176.9 ps (``act_valid``) and +218.4 ps (``wgt_valid``). In the grade they therefore leave 60% of the period to the top (521.7 ps) and 347.8 ps to the tile, which the tile's constraints take from ``TILE_GATE_OUTSIDE_PCT``. The top's external port delays are fixed in picoseconds by the requirements and do not move.

Cycle bounds
~~~~~~~~~~~~

No pipeline stage moves, so the block time and the verdict keep their cycle counts: 1,386 cycles for a block at S = 18 and K = 576 (bound 1,395) and a verdict 26 cycles after the last accumulate (bound 27).


Hold recovery
-------------

Release 1.3 lays out both grades again with the hold padding taken back at its causes. Function, RTL, ring register map, clock gating, outlines, pins and pin order are release 1.1's, and each grade keeps its period. The scan chains are reordered at both levels and the tile counts on a hold budget at its core inputs.

Hold cells of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-cells`` counts the hold cells of a routed level (the repair's ``hold`` buffers) by what they pad, then takes them out and times every padded path and every scan link at the fast corner on placement wires (``scripts/hold_cells.tcl``). A run of hold cells belongs to an input port when its path starts at a port, to a scan link when it ends on a scan input, and to a functional path otherwise. A cell that drives another hold cell is counted as chained. Slack is before repair, and arrivals are the mean clock arrival at the launching and capturing registers of the padded paths, early and late. A path joins two branches when its registers sit behind different clock gates (or one behind a gate and one on the free tree).

.. list-table::
   :header-rows: 1

   * - Layout
     - Class
     - Cells (chained)
     - Area (um2)
     - Padded paths
     - Worst / median slack before (ps)
     - Launch / capture arrival (ps)
     - Paths across branches
   * - tile, release 1.1
     - scan links
     - 1,612 (242)
     - 124.4
     - 1,370
     - -8.4 / +7.5
     - 124.3 / 150.5
     - 1,367
   * - tile, release 1.1
     - input ports
     - 787 (428)
     - 72.2
     - 365
     - -32.9 / -22.7
     - port / 142.3
     - all
   * - tile, release 1.1
     - functional
     - 5 (0)
     - 0.4
     - 6
     - +14.3 / +17.1
     - 118.3 / 148.0
     - 6
   * - tile, release 1.2 (1.15 GHz)
     - scan links
     - 1,206 (112)
     - 93.2
     - 1,094
     - -11.2 / +6.4
     - 122.8 / 150.1
     - 1,092
   * - tile, release 1.2 (1.15 GHz)
     - input ports
     - 1,060 (647)
     - 90.2
     - 430
     - -37.5 / -21.1
     - port / 144.5
     - all
   * - tile, release 1.2 (1.15 GHz)
     - functional
     - 19 (0)
     - 1.4
     - 19
     - -2.4 / +7.8
     - 124.4 / 156.1
     - 19
   * - top, release 1.1
     - scan links
     - 1,862 (600)
     - 151.5
     - 1,284
     - -23.4 / +10.0
     - 314.5 / 362.5
     - 1,251
   * - top, release 1.1
     - input ports
     - 1,434 (1,066)
     - 122.0
     - 375
     - -51.5 / -37.0
     - port / 360.6
     - all
   * - top, release 1.1
     - functional
     - 4,789 (4,061)
     - 389.8
     - 739
     - -59.5 / +10.0
     - 313.0 / 370.1
     - 717
   * - top, release 1.2 (1.15 GHz)
     - scan links
     - 2,108 (388)
     - 164.8
     - 1,732
     - -21.2 / +10.7
     - 312.8 / 361.1
     - 1,686
   * - top, release 1.2 (1.15 GHz)
     - input ports
     - 879 (563)
     - 76.3
     - 326
     - -42.0 / -30.9
     - port / 356.7
     - all
   * - top, release 1.2 (1.15 GHz)
     - functional and output ports
     - 3,978 (3,256)
     - 336.1
     - 725
     - -47.7 / +11.3
     - 310.4 / 365.6
     - 704

The tiles hold 2,404 and 2,285 hold cells, 10.8% and 10.3% of their cells, and the tops 8,085 and 6,965.

Causes
~~~~~~

Scan links. Of release 1.1's 5,103 tile scan links, 1,873 join two registers of one branch and 3,230 join two branches, since the chains follow bands of placement height alone. Within a branch, the common clock path reaches the last buffer and the pessimism of the 5% derates is removed up to it: 2 of those links come within 10 ps of a hold miss and 3 hold cells pad them. Across branches, only the path to the clock gates is common, so the derate on each register's own 100 ps or so below its gate counts in full, on top of the branches' skew: 1,031 links come within 10 ps and take 1,609 hold cells. The capturing register is clocked 26 ps after the launching one on average at the fast corner, and a scan link has no logic, only the flop's clock-to-output. The top's chains are cut into wedges round the notch corner and show the same split (51 hold cells within branches, 1,869 across in release 1.1).

Tile input ports. The tile's constraints give every core input a hold budget of 0 ps from the mean clock arrival, so an input must be padded to the tile's own insertion delay and hold margin (slack -22.7 ps at the median). On the tops of releases 1.1 and 1.2, however, the tile's core inputs come from distribution flops that the top's tree clocks after the tile's registers: at the fast corner every core input of every tile changes at least 214 ps after the tile's clock pin, or about 69 ps after the tile's mean register arrival, and the top times them into the tiles with at least 96 ps of hold slack. The padding inside the tile is therefore not needed by the design that uses it.

Top functional paths and input ports. Most of the top's functional hold cells pad the paths from the tiles' outputs into the spine flops, and its input-port cells the paths from the activation and weight ports into the input FIFOs. Both capture on registers that the top's tree clocks 50 to 60 ps late at the fast corner. The repair at global route strings up to 11 hold cells on them, of which the extracted layout leaves up to 100 ps of hold slack unused: the top's ``wgt_data[213]`` path had +104.5 ps with 11 cells on one layout. This class depends on the estimate at global route rather than on the chain order or the tile, and it varies by about 2,000 cells from one layout of the top to the next.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Fix in release 1.3
   * - scan links, both levels
     - chains ordered by clock-gate branch: each clock's flops run one branch after another, the branches by the position of their centre (height in the tile, angle about the notch corner in the top), the flops of a branch nearest first, and the whole is cut into equal chains (``TILE_SCAN_ORDER`` and ``TOP_SCAN_ORDER`` set to ``branches``). The tile's floorplan check counts the links that join two branches and holds them to the number of branches plus the number of chains.
   * - tile input ports
     - a hold budget of 5% of the period on the core data inputs (``rst_n``, ``act_*``, ``ctl_*``, ``wgt_*``), that is 47.1 ps at 943 ps and 43.4 ps at 869.5 ps, rounded down to 0.1 ps (``TILE_INPUT_MIN_PCT``). The top guarantees it with about 22 ps to spare on the tops measured, and times the rest of each such path itself against the tile's view. The ring, scan and test inputs keep 0 ps.
   * - top functional paths and input ports
     - hold repair keeps 60 ps of setup margin (``TOP_SETUP_SLACK_MARGIN``), so that the estimate at global route cannot pad a path below that, and the top's hold margin is 12 ps (``TOP_HOLD_SLACK_MARGIN``), since routing took about 2 ps of it on the top's scan links. The cause in the tree, the late capturing branches, is left open.

The tile's hold margin in the flow is 10 ps again in both grades, and the chains stay within 500 flops on one clock each.

Release 1.4: hold repair matched to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps release 1.3's RTL, outlines, pins, chains and budgets, and changes how the flow repairs hold and electrical limits. ``make hold-trace`` and ``make hold-trace-tile`` take 16 padded endpoints of each class from ``make hold-cells`` (the 8 with the most hold cells and 8 drawn at random), run the stage that padded them again from its saved database with the repair wrapped, and report each path at both corners before the repair, right after it and at the end of the stage. They then report the same paths on the routed level with the extracted wires and sign-off's constraints, one corner a session (scan links in ``shift`` mode, since ``func`` holds ``scan_en`` at 0), and split each path into the clock arrival at the capturing register, the launch (the port's reference register or the launching clock pin), the launch arc (the tile's model or the flop), the data delay and the hold check. Slack without hold cells is the path's slack less the delay of the hold cells on it. The rerun stage inserts exactly the flow's number of hold cells (3,870 at 1.06 GHz, 4,975 at 1.15 GHz), so the traced view is the repair's own.

At the top the repair at global route read the paths as follows (medians at the fast corner, ps; release 1.3's tops):

.. list-table::
   :header-rows: 1

   * - Grade
     - Class
     - Slack at global route without hold cells
     - Slack after the repair
     - Sign-off slack with hold cells
     - Sign-off slack without hold cells
     - Capture clock, sign-off less repair
     - Launch, sign-off less repair
   * - 1.06 GHz
     - tile outputs into the spine
     - -63.9
     - +84.7
     - +121.3
     - -28.6
     - -80.2
     - -40.2
   * - 1.06 GHz
     - input ports into the FIFOs
     - -68.6
     - +30.6
     - +43.8
     - -49.7
     - -87.4
     - -70.7
   * - 1.06 GHz
     - scan links
     - -3.6
     - +35.6
     - +52.3
     - +3.6
     - -80.8
     - -61.4
   * - 1.06 GHz
     - other functional paths
     - -2.3
     - +47.5
     - +57.9
     - +6.3
     - -80.2
     - -57.6
   * - 1.15 GHz
     - tile outputs into the spine
     - -84.8
     - +92.8
     - +126.0
     - -44.9
     - -76.0
     - -37.3
   * - 1.15 GHz
     - input ports into the FIFOs
     - -53.1
     - +40.6
     - +46.1
     - -42.0
     - -89.1
     - -72.5
   * - 1.15 GHz
     - scan links
     - -15.1
     - +46.4
     - +44.6
     - +1.1
     - -83.8
     - -72.5

Two causes stand out, and the other candidates are ruled out.

- The estimate at global route puts the top's clock arrivals 76 to 89 ps later at the fast corner than extraction does (108 to 116 ps at the slow corner). The top's constraints take the platform's layer values, whose clock wires are far heavier than the extraction rules' (the tile sets M5's clock value and was within 10 ps). The error is larger at the capturing registers deep in the spine than at the tiles' clock pins and the ports' reference registers, so it makes hold look 10 to 35 ps worse at the fast corner than sign-off reads it, and 1,085 and 1,013 ends miss the 12 ps margin at global route. With the estimates taken from the extraction rules in the same rerun, the clock arrivals agree within 2 ps, slack without hold cells within 5 ps at the fast corner, and 87 and 101 ends miss.
- The repair keeps slack in hand at ends that already meet the margin. Paths that read +10 to +30 ps before it (for example the tile output ``u_tile_1/sum_data[16]`` into ``u_spine_group0.g_tile[1].sum_data[1][16]``, +10.3 ps with no hold cell) leave it at +66 to +93 ps in its own view, with 2 to 4 cells added. Rerun with only the ends that miss the margin padded, the 1.06 GHz top's repair inserts 1,412 hold cells on the old estimates and 70 on the calibrated ones, against 3,870, and leaves the traced paths at +17 to +25 ps at the fast corner.
- The port offsets are not at fault: the launch at the ports moves with the capture clock by the same estimate error, and agrees within 2 ps once the estimate is calibrated. The tile's fast-corner model is not at fault either: its arcs agree between the flow and sign-off within 1 ps at the fast corner at the median, within 3.8 ps on every traced path at that corner and within 8 ps at the slow corner, since each corner's view is written in a session of its own. Hold at the slow corner is met at global route on the calibrated estimate by every traced tile output and scan link, and the input ports, which need more padding in picoseconds there, are bound by the fast corner because a hold cell is about twice as slow at the slow corner.

The 1.15 GHz tile's hold cells are inserted after the clock tree on placement wires. Its input ports read +8.2 ps at the fast corner and +4.5 ps at the slow corner before the repair (median), just under the 10 ps margin, and leave it at +22.2 and +38.3 ps with 17.8 ps of hold cells, where sign-off reads +7.6 and -2.8 ps without them. Its estimate agrees with sign-off within 5 ps, so this class is padded by the repair's slack in hand, not by the estimate.

The 1.15 GHz tile's clock tree carries 448 buffers on the core clock against release 1.2's 378. Every clock-gate branch has the same buffers within one; all the extra ones sit on the root, between the clock pin and the 110 gates and 83 ungated registers (43 buffers in release 1.2, 110 here, 67 in the 1.06 GHz tile of release 1.3). The root tree gained a level: the gates sit one level deeper, and the 83 ungated registers hang on 21 leaf nets of 1 to 7 registers at depth 7 to 8, against 12 leaf nets at depth 6, each with its own chain of two or three buffers for balance. The gates already lie within 1 to 8 um of the centroid of their registers, and the skew limit and timing-driven skew were ruled out (the tree step rerun alone with ``-max_skew 62`` or without useful skew built the same tree). The tree builder's choice of root shape swings with small moves of the gates: on release 1.3's placement, all gates moved to their centroid gave 50 root buffers, and the same shifted by 0.54 um 74 and 87.

Fixes in release 1.4
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - nets held constant by case analysis are not repaired or reported
     - with ``ELECTRICAL_ALL_NETS`` the electrical repair after placement and at global route and the final report run with case analysis lifted (``flow/common/electrical.tcl``); the final report gives the worst slew, capacitance and fanout in ``6_electrical.rpt``
   * - the top's estimate at global route reads the clock 76 to 89 ps late
     - the top's estimates follow the kit's extraction rules (``TOP_ESTIMATES_TCL``)
   * - the repair keeps slack in hand at ends that meet the margin
     - hold repair pads only the ends that miss the margin (``LAYOUT_HOLD_REPAIR_TCL``), at both levels
   * - routing moves the worst ends up to 10 ps from the estimate
     - hold is repaired once more on the extracted wires after detailed routing, with the stage's setup margin kept (``LAYOUT_ROUTED_REPAIR_TCL``, ``flow/*/route_repair.tcl``)
   * - the port delays count from a register chosen after the tree
     - the routed repair and the top's final report read the constraints again on the extracted wires, as sign-off does (``flow/santolina_conv/repair_constraints.tcl``)
   * - the 1.15 GHz tile's root tree
     - the clock gates are placed at the centroid of their registers before the tree (``TILE_CTS_ROOT=centroid``), in this grade alone, since the same move grew release 1.2's tree from 378 to 432 buffers

Three side effects of these changes were mended in the flow. The tree builder once put four large inverters on one ``ICGx1`` at the top (59 fF against 46 fF), so after the tree a clock gate over its limit takes the next drive strength. A setup repair that rebuilds a cone of logic once tied the ``wgt_valid`` port to a new gate beside its buffer, so at global route an input port that reaches logic other than buffers and inverters gets a buffer in front of all its loads, and the routed repair rebuilds no logic. With the calibrated estimates the repair lands where it aims, so the 1.06 GHz tile, whose goal is release 1.3's +16.3 ps, repairs setup to an 18 ps margin, and the top keeps a setup margin by grade (92 ps at 1.06 GHz, whose worst paths are the output-ready and weight ports with hold cells on them, and 45 ps at 1.15 GHz). The top's hold margin is 14 ps, and 16 and 18 ps in the routed repair, since sign-off read the worst ends 3 to 5 ps below the flow's extracted view.

Port timing by corner
~~~~~~~~~~~~~~~~~~~~~

Every port delay of both levels counts from a reference register, the register whose clock arrival lies nearest the mean arrival of its clock (the sign-off command's ``at_mean_arrival``). With several corners loaded, that register is the one nearest the mean at all corners together, while sign-off loads one corner a session and takes the register nearest that corner's mean. In release 1.4 the flow's repair and final report timed the ports with both corners loaded, so hold at the fast corner and setup at the slow corner counted from a register that sign-off does not use, and the two choices differ by up to 7 ps at the fast corner.

Release 1.5 (``PORT_REFERENCE_BY_CORNER``) sets every referenced port delay again after the constraints are read, in every stage that repairs or reports timing: after the tree, at global route just before the repair, after detailed routing before the repair on extracted wires, and in the final report (``flow/common/port_references.tcl``). Hold delays (``-min``) count from the register that the fast corner alone chooses, and setup delays (``-max``) from the one that the slow corner alone chooses, from the same arrival measurement that the constraints use. The router keeps one register for each side of a delay, so both hold at once. The global-route and routed stages read the constraints again first, since the constraints that the flow writes between stages keep no register for an output.

The router times an output's reference register as a capture register, with its early arrival for setup, its late arrival for hold and reconvergence credit from the launching register, where sign-off counts the late arrival for setup, the early one for hold and no credit. On release 1.4's tile that left output ports 31 to 34 ps of setup and 9 to 17 ps of hold below sign-off in the flow's view. Output delays therefore count from the clock edge in the flow, moved by the register's arrival that sign-off counts at that corner (``PORT_OUTPUT_TIMING_TCL``, the router's query in ``tools/``). An output that an input reaches through logic alone keeps its register on the setup side, because such a path may be bounded by a ``set_max_delay -ignore_clock_latency``: the core reset gates ``fault``, ``act_ready``, ``wgt_ready``, ``out_valid`` and ``replay_valid`` at once, and with the delay moved by the register's arrival the flow read ``rst_n`` into ``fault`` at +548 ps where sign-off reads +37 ps.

Each side is exact at its own corner only. Hold at the slow corner counts from the fast corner's register, and setup at the fast corner from the slow corner's, each a few ps from sign-off's own choice there; an output's delay, fixed from one corner's arrival, reads setup at the fast corner and hold at the slow corner too well by about the difference of the corners' latencies. Sign-off found at least 104 ps of slack in each of those four checks on every level of release 1.4. The hand-off constraints and the constraints that sign-off reads are unchanged.

With the ports timed alike, the flow and sign-off still differ where their extractions differ. On release 1.5's 1.06 GHz top, sign-off's extracted wires put the clock of the spine's deep leaves up to 11 ps later than the flow's, so a tile output into the spine that the flow read at +16.3 ps of hold read +6.2 ps at sign-off; timed in the flow's session on sign-off's wires, every level's 20 worst ports agree with sign-off within 0.5 ps in hold. The 1.06 GHz top's repair after routing therefore keeps a hold margin of 22 ps (``TOP_ROUTED_HOLD_MARGIN``), and the other levels keep release 1.4's.

Gimpo-RAKE interface
====================

This document gives what is seen at the ports and registers of ``gimpo_rake``. What the block
computes, and in which order, is defined in the Gimpo-RAKE specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``FINGERS``
     - set at first synthesis (3 to 5)
     - fingers per cell
   * - ``LEAK_SHIFT``
     - 3
     - shift K of the leaky channel-estimate update
   * - ``NODE_ID``
     - 6'h01
     - the block's address on the register ring

Ports
-----

Every data and handshake input is registered first, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 138.24 MHz or 153.6 MHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - sample offered
   * - ``smp_ready``
     - out
     - 1
     - clk
     - west
     - sample accepted at a rising edge where both are high
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - clk
     - west
     - sample, two's complement
   * - ``sym_valid``
     - out
     - 1
     - clk
     - east
     - one symbol record this cycle
   * - ``sym_i``, ``sym_q``
     - out
     - 8 each
     - clk
     - east
     - rounded symbol
   * - ``sym_cell``
     - out
     - 1
     - clk
     - east
     - cell of the symbol
   * - ``sym_chan``
     - out
     - 1
     - clk
     - east
     - 0 for HS-SCCH, 1 for HS-PDSCH
   * - ``sym_code``
     - out
     - 3
     - clk
     - east
     - code slot (0 to 3 for HS-SCCH, 0 to 4 for HS-PDSCH)
   * - ``sym_index``
     - out
     - 9
     - clk
     - east
     - symbol within the subframe (0 to 59 for HS-SCCH, 0 to 479 for HS-PDSCH)
   * - ``cqi_valid``, ``cqi_cell``
     - out
     - 1 each
     - clk
     - south
     - one CQI record this cycle, and its cell
   * - ``cqi_value``
     - out
     - 5
     - clk
     - south
     - CQI, 0 to 30
   * - ``tpc_valid``, ``tpc_cell``
     - out
     - 1 each
     - clk
     - south
     - one TPC record this cycle, and its cell
   * - ``tpc_soft``
     - out
     - 8
     - clk
     - south
     - soft TPC value, two's complement
   * - ``harq_valid``, ``harq_cell``
     - out
     - 1 each
     - clk
     - south
     - one HARQ status record this cycle, and its cell
   * - ``harq_subframe``
     - out
     - 3
     - clk
     - south
     - subframe number within the frame, 0 to 4
   * - ``harq_last``, ``harq_first``
     - out
     - 1 each
     - clk
     - south
     - last source subframe, first target subframe
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 19.2 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - south
     - first flit of a frame
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - south
     - flit
   * - ``ring_out_frame``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - south
     - flit stream to the next node
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode: reset synchronizers bypassed, memories disabled
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - chain inputs, 0 to 7 core, 8 ring
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - chain outputs, tied low in the RTL and connected when the chains are stitched

Output streams have no back-pressure. Each carries at most one record per cycle. While a stream's
valid bit is low, its other outputs keep the values of the stream's last record, and they are 0 after
a core reset until the first record.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - Samples
     - 3.3 ns input and output delay on ``clk``
   * - Symbols
     - 3.6 ns output delay on ``clk``
   * - CQI, TPC, HARQ
     - 3.9 ns output delay on ``clk``
   * - Register ring
     - 20 ns input and output delay on ``ring_clk``
   * - Scan shift
     - 10 ns input and output delay at 40 ns

Register ring
-------------

The ring carries one 16-bit flit per ``ring_clk`` cycle. ``ring_in_frame`` marks the first flit of a
frame, and a frame is three flits: a header, a register address and a data word. Flits outside frames
are idle. The block forwards every flit through one register stage.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - 15:14
     - kind
     - 0 empty slot, 1 write request, 2 read request, 3 response
   * - 13:8
     - node
     - the addressed node (requests) or the answering node (responses)
   * - 7:4
     - status
     - responses only: 0 write done, 1 read data, 2 busy, 3 error
   * - 3:0
     - tag
     - chosen by the master, copied into the response

A request whose node field equals ``NODE_ID`` is addressed to the block. The block handles it as follows.

* While the core is in reset, or while an earlier request is still pending, the frame is replaced in
  place by a response carrying the same tag and address and data 0. Its status is error while the
  core is in reset, even with a request pending, and otherwise busy while a request is pending.
* Otherwise the request is taken and the frame leaves the block as an empty slot with all fields zero.
  The request crosses to the core by a four-phase handshake. Its response (write done, read data or
  error) replaces the next empty slot that passes the block, and the request stays pending until then.
  The response carries the request's tag and address, and the read value in its data flit (0 for
  write done and error).
* Frames of other nodes, responses and empty slots that the block does not need pass unchanged.

A request's status bits and an empty slot's other fields are ignored.

For the ring node the core is in reset from the fall of ``rst_n`` until the core's synchronized release
has passed two ``ring_clk`` flip-flops. A taken request whose window, from its header to its
response, sees a core reset is answered with an error. It is not issued to the core after the reset,
and whatever it did before the reset is undone by the reset and the sweep, so it has no effect that
outlasts the reset. A request answered with write done or read data was carried out with no core
reset in its window. A request that is pending when a core reset begins and has not yet crossed to
the core is answered in the first empty slot after the fall of ``rst_n`` has reached the ring node, one
or two ``ring_clk`` cycles later, often while the core is still in reset. One that has crossed is
answered once the core, after its release, has refused it, a few ``ring_clk`` cycles after the release.

The core answers with an error for an address that is not mapped, a finger register of a finger at or
above ``FINGERS``, a write to a read-only register, or a value that a register refuses. A refused write
changes nothing. Refusals look only at the register's own fields, and bits outside the fields are
ignored on writes and read as 0. Reads of write-only registers return 0.

Register map
------------

All registers are 16 bits and in the core domain. RW registers read back what was written, RO
registers give status, and W registers are state-load registers whose reads return 0. Reset values
are 0 unless stated.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x4752
   * - 0x0001
     - INFO
     - RO
     - [3:0] FINGERS, [7:4] LEAK_SHIFT, [11:8] register-map revision, which counts changes of this
       register map (0 in release 1.0, 1 in releases 1.1 and 1.2)
   * - 0x0002
     - STATUS
     - RO
     - [0] sweep in progress, [1] ``serving``, [2] ``owner``, [3] activation armed, [4] first target
       subframe awaited, [5] activation cancelled, [6] activation completed (set at the handoff of a
       serving-cell change). Bits 5 and 6 are cleared by the next accepted ACT_CTRL write
   * - 0x0004
     - SERVING
     - RW
     - [0] serving cell. Also sets ``owner``. Refused while an activation is armed or awaited. A write
       that moves ``owner`` to the other cell turns every output fate of the cell that was the owner
       into discard (Gimpo-RAKE specification, Fates)
   * - 0x0005
     - OUT_SHIFT
     - RW
     - [3:0] rounding shift of the outputs, reset 8
   * - 0x0008
     - ACT_TIME
     - RW
     - [10:3] frame, [2:0] subframe of the activation time. Refused for a subframe above 4, and while
       an activation is armed or awaited
   * - 0x0009
     - ACT_CTRL
     - RW
     - [0] armed, [1] target cell. Writing 1 to [0] arms; refused while armed or awaited, with the
       serving cell as target, or when ACT_TIME is already past, which is when the activation time lies
       before the serving cell's position of the next chip step (equal is not past). Writing 0 disarms.
       Reads give the live armed bit
   * - 0x000A
     - SEQ_STATE
     - W
     - [0] first target subframe awaited, [1] ``owner``. Taken as written, also while an activation is
       armed or awaited, and changes no fate
   * - 0x0010
     - MEM_ADDR
     - RW
     - [14:12] memory, [7:0] word. Memories: 0 sample buffer, 1 cell 0 bank 0, 2 cell 0 bank 1,
       3 cell 1 bank 0, 4 cell 1 bank 1, 5 cell 0 HS-SCCH buffer, 6 cell 1 HS-SCCH buffer. Memory 7 is
       refused
   * - 0x0011 to 0x0014
     - MEM_DATA0 to MEM_DATA3
     - W
     - lane *l* of the word, bits 16 *l* + 15 to 16 *l*. MEM_DATA3 writes the word and increments the
       word address modulo 256 for every memory (lanes 0 and 1 for an HS-SCCH buffer). For an HS-SCCH
       buffer MEM_DATA1 does the same, and MEM_DATA2 only holds its lane
   * - 0x0018
     - SMP_POS
     - W
     - [8:0] sample buffer write position (chip step count of the next step, modulo 512)
   * - 0x0019 to 0x001C
     - SMP_PACK0 to SMP_PACK3
     - W
     - lanes 0 to 3 of the packing register
   * - 0x0020 to 0x003D
     - CQI_THR0 to CQI_THR29
     - RW
     - CQI thresholds, unsigned, SINR in units of 1/16

Cell registers
~~~~~~~~~~~~~~

Cell *c* has its registers at 0x0100 + 0x40 *c* plus the offset below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - CELL_CTRL
     - RW
     - [0] enable
   * - 0x01, 0x02
     - CELL_X0_LO, CELL_X0_HI
     - RW
     - Gold code initial *x* state, [15:0] and [17:16]
   * - 0x03
     - CELL_CHIP
     - RW
     - chip counter, written with the value of the next chip step. Reads give the current value.
       Refused at 38,400 and above. A write also sets the cell's output engine (see below)
   * - 0x04
     - CELL_FRAME
     - RW
     - [7:0] frame counter, written with the value of the next chip step. Reads give the current
       value. A write also sets the cell's output engine (see below)
   * - 0x05 to 0x08
     - SCCH_CODE0 to SCCH_CODE3
     - RW
     - [6:0] SF128 code of HS-SCCH slot 0 to 3
   * - 0x09 to 0x0D
     - PDSCH_CODE0 to PDSCH_CODE4
     - RW
     - [3:0] SF16 code of HS-PDSCH slot 0 to 4
   * - 0x0E
     - FDPCH_CODE
     - RW
     - [7:0] SF256 code of the F-DPCH
   * - 0x0F
     - TPC_POS
     - RW
     - [3:0] F-DPCH symbol of the slot that carries TPC. Refused above 9
   * - 0x10
     - LAMBDA
     - W
     - [9:0] frontier lag. Refused above 512. Reset 512
   * - 0x11, 0x12
     - SIGNAL_LO, SIGNAL_HI
     - W
     - pilot signal sum, each half written directly
   * - 0x13, 0x14
     - NOISE_LO, NOISE_HI
     - W
     - pilot noise sum
   * - 0x15, 0x16
     - TPC_I, TPC_Q
     - W
     - TPC entry. TPC_I is held, and TPC_Q writes both halves
   * - 0x18
     - ENG_SUBFRAME
     - W
     - [10:3] frame, [2:0] subframe of the output engine. Refused for a subframe above 4
   * - 0x19
     - ENG_INDEX
     - W
     - [15:14] phase (0 HS-SCCH, 1 HS-PDSCH, 2 end of subframe, where the HARQ record and the owner
       handoff wait), [11:3] symbol *j*, [2:0] code slot *k*. Refused for phase 3. The symbol and code
       slot lie within the phase's range (*j* up to 59 and *k* up to 3 in phase 0, *j* up to 479 and
       *k* up to 4 in phase 1), and other values are not to be written
   * - 0x1A
     - FATES
     - W
     - [1:0] fate decided at the latest boundary, [3:2] at the one before. Codes: 0 discard,
       1 discard after switch, 2 output, 3 output first

Writing CELL_CHIP or CELL_FRAME sets the cell's output engine to the subframe whose HS-PDSCH boundary
is the latest one strictly before the new position, with the fate discard, at the first of its sums that
is not yet complete. A
core reset does the same from the counters' reset values, which puts the engine at subframe
(255, 4). The rule is given in the Gimpo-RAKE specification (Cell timing). A state load writes
ENG_SUBFRAME, ENG_INDEX and FATES after the counters, and these writes override it.

Finger registers
~~~~~~~~~~~~~~~~

Finger *f* of cell *c* has its registers at 0x0200 + 0x100 *c* + 0x20 *f* plus the offset below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - FINGER_CTRL
     - RW
     - [0] enable, [1] resume. A write arms the assignment. Reads add [4] running, [5] armed, [6] active.
       Armed clears at the chip step at which the assignment takes effect: the start, or with enable 0
       the step at which the finger is stopped (the next chip step for a finger that is already
       stopped)
   * - 0x01
     - FINGER_DELAY
     - RW
     - [10:0] delay in half chips. Refused above 1,025
   * - 0x02
     - FINGER_START
     - RW
     - start chip position. Refused unless a multiple of 16 below 38,400
   * - 0x03, 0x04
     - CODE_X_LO, CODE_X_HI
     - RW
     - Gold code *x* state at the start position, [15:0] and [17:16]
   * - 0x05, 0x06
     - CODE_Y_LO, CODE_Y_HI
     - RW
     - Gold code *y* state at the start position
   * - 0x07
     - FINGER_LAG
     - RW
     - [9:0] lag in chips. Refused above 512
   * - 0x08 to 0x15
     - ACC_CPICH_I to ACC_H_Q
     - W
     - accumulator entries in the order CPICH, HS-SCCH slot 0 to 3, F-DPCH, channel estimate, each as
       an I and a Q register. The I register is held, and the Q register writes the entry through the
       update port

The delay, lag, start and code registers hold the next assignment. The running values are copied from
them when the finger starts.

State load
----------

The state load reaches every state that a later output depends on, so a test or a restart can begin a
few symbols before an event with its earlier history in place.

.. list-table::
   :header-rows: 1

   * - State
     - Registers
   * - Sample memory, packing register, write position
     - MEM_ADDR and MEM_DATA (memory 0), SMP_PACK0 to 3, SMP_POS
   * - Combining banks and HS-SCCH buffers
     - MEM_ADDR and MEM_DATA (memories 1 to 6)
   * - Cell counters
     - CELL_CHIP, CELL_FRAME
   * - Fingers (code generator, delay, lag, position)
     - FINGER_DELAY, FINGER_LAG, FINGER_START, CODE_X, CODE_Y, FINGER_CTRL with resume
   * - Accumulator entries and channel estimates
     - ACC registers of each finger, TPC_I and TPC_Q of each cell
   * - Pilot sums
     - SIGNAL, NOISE
   * - Frontier
     - LAMBDA
   * - Sequencer and output engines
     - SERVING, ACT_TIME, ACT_CTRL, SEQ_STATE, ENG_SUBFRAME, ENG_INDEX, FATES

The cancelled and completed bits of STATUS are not part of the state, and they read 0 after a load.

A load is made after a core reset and its sweep, with no samples offered, in this order: configuration,
memories and sample buffer, cell counters, sequencer, engines and fates, accumulator entries and sums,
and the finger assignments last. The engines and fates follow the counters, because a counter write sets
the engine and its fate, and they follow the sequencer, because a SERVING write that moves ``owner``
discards the output fates of the cell that was the owner. Each finger then starts at its start position,
which is its next SF16 boundary, and the reference model does the same. The partial SF16 transform is
not part of the state, so the load is taken at a chip step where each cell's latest finger is at an SF16
boundary. A finger caught in the middle of an SF16 symbol loses that symbol and restarts at its next
boundary with resume clear. A counter is written only when the cell has not been enabled since the core
reset, in a state load, or after the cell has been disabled for a subframe and 512 chips, and only with
the cell's fingers stopped. They are assigned again after the write.

Concurrent requests
-------------------

Where two requests can meet on one register, entry, word or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write and core update of one register (a counter, LAMBDA, a pilot sum, an engine register)
     - The write takes effect between chip steps and gives the value of the next chip step
   * - Two updates of one accumulator entry (the TPC entry from two fingers at equal lags)
     - Both apply, in finger order, and the second sees the first's result. They take consecutive cycles
       unless a combiner takes the accumulator port between them
   * - Sample write and finger read of one word
     - The reads of a chip step come before its write. The newest samples come from the packing register
   * - Read-add-write of one bank or HS-SCCH location by two fingers
     - Both adds apply, in finger order; no add is lost
   * - Add and output of one sum
     - The adds of a chip step come before the engines of that step
   * - Activation, boundary decision and configuration write (SERVING, ACT_CTRL, CELL_CTRL)
     - A write completed before a chip step starts counts for that step. SERVING and ACT_CTRL writes are
       refused while an activation is armed or awaited, except ACT_CTRL disarm before the activation is
       reached. A SEQ_STATE write is taken at any time
   * - SERVING write and the output subframe of the cell that was the owner
     - A write that moves ``owner`` to the other cell turns every output fate of the former owner into
       discard. Its engine discards the rest of the subframe in progress, with no HARQ record, and goes
       on with the next subframe as decided at its boundary. A write that leaves ``owner`` unchanged
       changes no fate
   * - Counter write (CELL_CHIP, CELL_FRAME) and the sums of the subframe in progress
     - The engine is set to the subframe in progress with the fate discard, so those sums are zeroed as
       they complete and the first subframe decided after the write carries only its own adds
   * - Two cells at a boundary, or both emitting TPC or CQI, at one chip step
     - Cell 0 first
   * - State-load write (accumulator entry, memory word, engine) while the cell's fingers run
     - The order against the datapath is free. Software loads only with the fingers stopped and no
       samples offered
   * - Register access and the records of earlier chip steps
     - An accepted access other than a memory word write waits until the datapath is quiet and holds
       new chip steps meanwhile. Every symbol, TPC and HARQ record of the chip steps before it has left
       the block when it is answered
   * - Handoff of a serving-cell change and an accepted ACT_CTRL write in one cycle
     - The write wins, and STATUS[6] reads 0 afterwards. The bit's next state is then
       NOR(write, NOR(handoff, bit)), two two-input gates, where a winning handoff would need
       handoff OR (bit AND NOT write) and two more gates, the inverters, from the spare cells. It also
       matches STATUS[5], which the same write clears. The two cannot meet at the ports, because the
       write takes effect only with the datapath quiet, between chip steps, and the handoff is made by
       an output engine within a chip step. In the sequencer alone they can, and ``make check-meeting``
       proves the outcome there for either cell, from any register state
   * - CQI_THR write while a CQI report is counted out (about 540 cycles after its chip step)
     - Which thresholds the report uses is free
   * - OUT_SHIFT write while records are pending
     - Which records use the new shift is free
   * - Ring frame for the block while a request is pending
     - Busy response in place of the frame; the master retries
   * - Ring frame for the block while the core is in reset
     - Error response in place of the frame, also while a request is pending
   * - Core reset within the window of a taken request, from its header to its response
     - Error response, and no effect that outlasts the reset (Register ring)
   * - Ring reset during a ring request
     - The core completes a request that it has seen; its response is lost

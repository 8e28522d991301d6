Gimpo-RAKE specification
========================

Gimpo-RAKE is the HSDPA rake demodulator of the WCDMA handset modem. It demodulates two cells at
once, the serving cell and the target of a serving-cell change, and hands the serving cell's combined
HS-SCCH and HS-PDSCH symbols, its HARQ status and both cells' TPC and CQI to the decoder chain. It is
one flat hard macro on IHP SG13G2, closed at 153.6 MHz and signed off at 153.6 and 138.24 MHz at the slow
corner with on-chip variation (Speed grades).

The ports, registers, ring frames and the state-load map are given in the interface description
(Gimpo-RAKE interface). This document defines what the block computes, in which order, and how it is
built. Every rule that verification needs is stated here once. The Python reference model follows
these rules step by step and is bit-exact at every output.

Rates and pacing
----------------

The core clock ``clk`` runs at 36 times the chip rate of 3.84 Mcps (138.24 MHz), or at 40 times it
(153.6 MHz) in the faster speed grade. Antenna samples arrive at two per chip, as 8-bit
two's-complement I and Q, on a valid/ready stream.

Processing advances in chip steps. Chip step *n* consumes samples 2\ *n* and 2\ *n*\ +1 (counted
from the end of the sweep that follows a core reset). The fingers process their chips as the step
starts. A finger that finishes an SF16 symbol leaves it in its transform until its cell's combiner has
weighted it and made its adds, and a tail that both cells share then completes the step: the TPC adds,
the frontier update and the TPC and CQI records. The output engines take each sum once a frontier
update has made it complete. A step is open from its start until its tail is done.

A chip step starts when both of its samples have been accepted, at least 32 cycles have passed since
the previous chip step started, the previous step's results (its frontier advance and its TPC and CQI
flags) have been kept, and fewer than five steps are open. The block keeps the results of four steps
per cell, so those of a fifth open step wait until the oldest step is done. A finished transform stays
readable until the fourth chip step after the one that finished it (SF16 transform), so a step that
would be the fifth open one starts only once the combiners have served every finger of the oldest.

Each combiner serves its own cell's part of the steps in order, finger by finger. It starts a step as
soon as it is done with the one before and that step's results are kept, so it can work up to three
steps ahead of the oldest open step, and the two cells' heavy steps overlap. It does not start the step
after a CQI report step of its cell until the report's sums have been taken (TPC and CQI). The tail
serves the open steps oldest first, once both combiners are done with the step, and it uses the
accumulator port only in cycles that no combiner asks for.

While the combiners keep up, a front end that offers samples back to back gets one chip step every 32
cycles, so a backlog drains, and a front end at the nominal rate gets one every 36 cycles (40 in the
153.6 MHz grade). A step at which many fingers of a cell finish an SF128 or SF256 symbol takes that
cell's combiner up to about 22 cycles a finger. The steps after it keep starting every 32 cycles, and
one comes later only when it would be the fifth open step while the oldest still has fingers waiting,
or when five steps are open.

The block holds at most four accepted samples that no chip step has consumed yet. ``smp_ready`` is
low in reset, during the sweep, and while those four places are taken. A late sample delays the next
chip step and is never lost.

The throughput figure ``symbol_cycles`` is the largest number of cycles from the acceptance of a
sample to that of the 32nd sample after it (one SF16 symbol of every finger), while the front end
offers samples back to back. Its limit is 576 cycles.

The largest ``symbol_cycles`` measured is 512 at FINGERS = 3 and 4 and 546 at FINGERS = 5. These
figures come from bench runs made outside the committed runs, with every finger of each cell on one lag
or on lags 128 chips apart (as far as the lag range allows), the two cells 0 to 120 chips apart, and
cases in which a cell's heavy steps follow its CQI report step. Measured the same way at FINGERS = 5,
with every finger on one lag and the cells 1 or 8 chips apart, a front end at the nominal rate had each
sample accepted at most one cycle after it was due. Of the committed runs, ``common_lag`` (every finger
of both cells on one lag, the cells a chip apart) gives 512 at FINGERS = 3 and 4 and 529 at
FINGERS = 5. It runs at FINGERS = 3 in the second bench and at 4 and 5 from ``make common-lag-fingers``.

Timing terms
------------

.. list-table::
   :header-rows: 1

   * - Term
     - Length
   * - Chip
     - 36 cycles nominal, 32 at the fastest
   * - SF16 symbol
     - 16 chips
   * - SF128 symbol (HS-SCCH)
     - 128 chips, 8 SF16 symbols
   * - SF256 symbol (CPICH, F-DPCH)
     - 256 chips, 16 SF16 symbols
   * - Slot
     - 2,560 chips, 160 SF16 symbols, 10 SF256 symbols
   * - Subframe
     - 7,680 chips, 3 slots
   * - Frame
     - 38,400 chips, 5 subframes, 15 slots

Cell timing
-----------

Each cell has a chip counter ``chip`` (0 to 38,399) and a frame counter ``frame`` (0 to 255), both
in antenna time. They advance by one chip at every chip step, whether or not the cell is enabled. The
value that a counter has during chip step *n* is written cc(*n*). The running chip position of a cell
is rho = 38,400 x frame + chip, modulo M = 256 x 38,400. Positions are compared modulo M, a position
being earlier than another when it lies less than M/2 before it.

An HS-SCCH subframe *(f, i)* (*i* = 0 to 4) spans running chips 38,400 *f* + 7,680 *i* and the 7,680
that follow. Its HS-PDSCH subframe, which carries the same subframe number, starts two slots later, at
38,400 *f* + 7,680 *i* + 5,120. A chip step at which the counter shows chip = 7,680 *i* + 5,120 is the
cell's HS-PDSCH boundary of subframe *i* of the current frame, and a chip step at which chip is a
multiple of 7,680 is its frame-aligned subframe boundary. Subframe boundaries, without qualification,
are HS-PDSCH boundaries.

Writing a counter through the register ring sets the value of the next chip step, which is the new
position. It also sets the cell's output engine to the subframe whose HS-PDSCH boundary is the latest
one strictly before the new position, with the fate discard, at the first of its sums that the
frontier has not yet completed. The sums before that one can take no more adds, and they are zero after
the sweep and after a counter write made as Completion allows, so the engine passes over them. The
subframes after it are decided at their own boundaries as usual, so a new position that is itself a boundary
decides its subframe at that chip step. A core reset does the same with the counters' reset values
(frame 0, chip 0) as the new position, so the engine starts at subframe (255, 4) with the fate discard
and subframe (0, 0) is the first one decided.

A finger assigned after the write at a lag that reaches back past the HS-PDSCH boundary of the subframe
in progress adds to the last symbols of the subframe before it. No engine takes those sums, but they
share locations with HS-PDSCH symbols 168 to 199 of the subframe in progress and are zeroed with its
discarded sums. Every other sum that a finger adds after the write or the reset is consumed by an
engine, and the first subframe that is output carries only its own adds. A subframe whose HS-SCCH part began before
the write is decided and output as usual, and its HS-SCCH sums hold only the adds made after the
write. A state load writes the engine and fates after the counters and so overrides this (Gimpo-RAKE
interface, State load).

Sample buffer
-------------

Sample *s* is kept in word *s* >> 2 of the 256 x 64 sample memory, in lane *s* & 3, with I in bits
16 *l* + 7 to 16 *l* and Q in bits 16 *l* + 15 to 16 *l* + 8 of lane *l*. Sample indices are taken
modulo 1,024 and word addresses modulo 256. The packing register holds the word that is being
filled. The write position ``pos`` is the chip step count modulo 512.

At chip step *n*, samples 2\ *n* and 2\ *n*\ +1 enter lanes 2(*n* & 1) and 2(*n* & 1) + 1 of the
packing register first. The fingers then read. A finger with delay *d* (in half chips) reads sample
2\ *n* + 1 - *d*: from the packing register when *d* <= 1 + 2(*n* & 1), and otherwise from memory word
((2\ *n* + 1 - *d*) mod 1,024) >> 2. After all reads, when *n* is odd, the packing register is written
to memory word (*n* >> 1) mod 256.

The oldest word is therefore read before it is overwritten and the newest chips come from the packing
register. The delay range is 0 to 1,025 half chips, which spans 512.5 chips between the nearest and
the farthest finger. At *n* even, *d* = 1,025 reads the second sample of word (*n* >> 1) - 256, which
is still in memory, and at *n* odd it reads the fourth sample of that word, which is overwritten only
after the reads. At *n* even, *d* = 1,026 would read the last sample of word (*n* >> 1) - 257, whose
place was rewritten at step *n* - 1, so the delay register refuses any value above 1,025.

Fingers
-------

Each cell has FINGERS fingers (3 to 5, a parameter of ``gimpo_rake``). A finger has a delay *d* in
half chips, a lag *l* in chips, a chip position *p* (0 to 38,399) in its cell's frame, and a Gold code
generator. While it runs it processes one chip per chip step: at chip step *n* it reads sample
2\ *n* + 1 - *d* and despreads it as chip *p* = cc(*n*) - *l* of its cell, then advances *p* by one.

The two quantities are independent. The delay selects how old a sample is read, and the lag selects
which chip of the cell that sample is taken to be, so the finger follows the path that arrives
2 *l* - *d* half chips after the cell counter's reference. A path can thus be read as soon as it
arrives (small *d*, lag near half the path delay) or aligned with others (common lag, delay
compensating the path). The lag is at most 512 chips, the finger skew that the combining memories
allow for.

Assignment
~~~~~~~~~~

A finger is assigned by writing its delay, start position, code state and then its control register
(see the interface description). The control write arms the change.

* A running finger that is armed stops at its next SF16 boundary, the chip step at which it would
  process a chip with *p* mod 16 = 0. It processes no chip at that step.
* An armed finger that is stopped and armed with enable = 1 starts at the first chip step at which
  (cc(*n*) - *l*) mod 38,400 equals the start position, with *l* the new lag. That can be the step at which it
  stopped. It then processes chip *p* = start with the loaded code state, the new delay and the new lag.
* Armed with enable = 0, it stays stopped.

The start position must be a multiple of 16, so a finger always starts at an SF16 boundary. The
resume bit tells whether the partial SF128 and SF256 sums in the finger's accumulator entries belong
to the symbols it starts in (a state load) or are stale.

Activity
~~~~~~~~

At every chip step at which a finger processes a chip with *p* mod 16 = 0, including its start, its
activity is latched as (finger running and cell enabled). A finger contributes an SF16 symbol only when
it was active for it. Its SF128 symbol (SF256 symbol) is valid when it was active for all of its SF16
symbols and it either started at or before the symbol's first chip or started with resume set. A
running finger of a disabled cell keeps its position and code phase but contributes nothing.

Gold code and descrambling
~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator holds two 18-bit registers *x* and *y*, bit 0 being the oldest. At chip *p* the code
bits are::

    a = x[0] ^ y[0]
    b = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15]

After the chip, *x* shifts towards bit 0 with x[0] ^ x[7] entering bit 17, and *y* likewise with
y[0] ^ y[5] ^ y[7] ^ y[10]. After chip 38,399 both are reloaded, *x* with the cell's initial state
``X0`` and *y* with all ones, so every frame starts the code again. Software computes the state for any
start position by stepping from (``X0``, all ones).

The sample (I, Q) is descrambled by multiplying it by 1, j, -j or -1 for (a, b) = (0, 0), (0, 1),
(1, 0) and (1, 1), which gives (I, Q), (-Q, I), (Q, -I) and (-I, -Q) as 9-bit values.

SF16 transform
~~~~~~~~~~~~~~

The chip with *p* mod 16 = *c* adds w\ :sub:`k`\ (*c*) times the descrambled chip to each of the 16
SF16 outputs *S*\ :sub:`k`, where w\ :sub:`k`\ (*c*) = (-1) to the power popcount(bitrev4(*k*) & *c*).
Index *k* is the OVSF code number, so *S*\ :sub:`k` is the correlation with code C(16, *k*). After the
16th chip every output holds a 13-bit signed I and Q value.

The finger holds the first three chips of a symbol aside and folds them into the outputs together with
the fourth. The outputs of a finished symbol therefore stay readable until the fourth chip step after
the one that finished it, which is the time that its combiner has to take them (Rates and pacing). The
sums are exact, so the folding changes no value.

A child code C(SF, *m*) with SF = 16 x 2\ :sup:`r` has the parent SF16 code *m* >> *r* and the sign
pattern s(*j*) = (-1) to the power popcount(bitrev\ :sub:`r`\ (*m* mod 2\ :sup:`r`) & *j*) over the
SF16 symbols *j* = 0 to 2\ :sup:`r` - 1 of the child symbol. CPICH is C(256, 0). HS-SCCH uses four
SF128 codes per cell and F-DPCH one SF256 code. The five HS-PDSCH codes of a cell are SF16 codes.

Accumulator file
----------------

The accumulator file holds, for every finger, seven entries of 16-bit I and Q (CPICH, HS-SCCH code
slots 0 to 3, F-DPCH and the channel estimate *h*) and, for every cell, one TPC entry. It has one
update port, shared by all fingers of both cells, which reads an entry through the file's read mux,
adds the conditionally negated contribution with 16-bit saturation (or computes the leaky update), and
writes the entry, all in one cycle. The next cycle can update the same entry and sees the result.

All values saturate to -32,768 and 32,767 on every addition, I and Q separately, written sat16.

Channel sums
~~~~~~~~~~~~

When an active finger finishes SF16 symbol *j* of a child symbol (*j* counted within the SF128 or
SF256 symbol), each of its channel entries becomes::

    entry = sat16((j == 0 ? 0 : entry) + s(j) * S[parent])

After the last SF16 symbol the entry holds the SF128 or SF256 symbol *z*.

Channel estimate
~~~~~~~~~~~~~~~~

When a finger completes a valid CPICH symbol *x*, the derotated symbol is
x' = ((x\ :sub:`I` + x\ :sub:`Q`) >>> 1, (x\ :sub:`Q` - x\ :sub:`I`) >>> 1), which removes the
(1 + j) of the pilot symbol and of the descrambler. The estimate is then updated, I and Q separately,
as::

    h = ((h << K) - h + x') >>> K

with K = 3 (the RTL parameter LEAK_SHIFT). This is h + ((x' - h) >>> K) computed without a wrapping
difference, in one carry-save row and one adder of 17 + K bits. The result lies between *h* and *x'*
and needs no saturation. The shift is arithmetic (towards minus infinity).

TPC entry
~~~~~~~~~

Each cell has a register ``tpc_pos`` (0 to 9), the F-DPCH symbol of every slot that carries this
handset's TPC. Only that symbol is added to the cell's TPC entry, so successive additions are a slot
apart and far beyond the largest finger skew. Two fingers of one cell at equal lags complete the
symbol at the same chip step and update the entry one after the other, in consecutive cycles unless a
combiner takes the accumulator port between them. That is the operating case of back-to-back updates
to one entry.

Weighting
---------

A finger's symbol is weighted by the conjugate of its channel estimate, P = conj(*h*) x *z*, with the
exact products. The contribution is sat16(floor(P / 2\ :sup:`12`)) for an HS-PDSCH symbol (13-bit
*z* = *S*\ :sub:`k`) and sat16(floor(P / 2\ :sup:`15`)) for an HS-SCCH or F-DPCH symbol (16-bit *z*
from the accumulator file). The estimate used is the one that stood before the chip step at which the
symbol finished, so a CPICH completion at the same step does not affect it.

Combining memories
------------------

Each cell has two 256 x 64 combining banks and one 256 x 32 HS-SCCH buffer. A sum holds 16-bit I in
bits 15 to 0 and Q in bits 31 to 16 of its 32-bit half word.

HS-PDSCH sum *(f, i, j, k)* (symbol *j* = 0 to 479 of subframe *i*, code slot *k* = 0 to 4) has the
row r = (80 *i* + *j*) mod 200 and the index a = 5 *r* + *k* (0 to 999). It lies in word *a* >> 1,
which is word *a* >> 1 of bank 0 below 256 and word (*a* >> 1) - 256 of bank 1 otherwise, in the half
*a* & 1 (half 0 in bits 31 to 0). The 200 rows hold a slot of 160 symbols, 32 symbols of finger skew
and 8 of margin.

HS-SCCH sum *(f, i, j, k)* (symbol *j* = 0 to 59, code slot *k* = 0 to 3) lies in word
4 x ((60 x (5 *f* + *i*) + *j*) mod 64) + *k* of the HS-SCCH buffer. The 64 rows hold a subframe of 60
symbols and 4 of finger skew.

Every add is sum = sat16(sum + contribution). A location is written to zero when its sum is consumed
(output or discarded), and every word of all seven memories is written to zero during the sweep after
a core reset, so no sum starts from a power-up content.

Completion
----------

A sum is complete once every finger that is active for its symbol has added to it. Completion is
decided per cell from the fingers' lags, not from any one finger's add. Let L(*n*) be the largest lag
of the cell's active fingers after chip step *n*, or 512 when none is active. The cell's frontier lag
is::

    lambda(n) = min(lambda(n-1) + 1, L(n))          (512 after reset)

and its frontier is Phi(*n*) = rho(*n*) + 1 - lambda(*n*): every chip before Phi has been processed by
all active fingers. A symbol whose last chip is at running position *E* - 1 is complete at step *n* when
*E* <= Phi(*n*).

When a finger with a larger lag than all others is enabled, lambda grows by one chip per step, so the
frontier waits until the new finger reaches it. When the latest finger is disabled, lambda falls at
once and the frontier moves ahead. When a cell has no active finger, completion follows the cell counter
512 chips late and the remaining sums are output as they stand.

A finger adds a symbol that ends at *E* to a combining memory or to the TPC entry at step *n* only
when *E* > Phi(*n* - 1), so a finger enabled behind the frontier adds only to sums that are not yet
complete. Since a running finger's position is rho(*n*) minus its lag, the condition is the same as
lag <= lambda(*n* - 1). Here Phi(*n* - 1) is taken as rho(*n*) - lambda(*n* - 1), also after a counter
write. The finger's own channel entries, its channel estimate and the pilot sums are not gated.

The running position of a finger is rho(*n*) minus its lag, and its chip position *p* is that position
modulo 38,400. A finger that runs through a counter write keeps its own position and code phase, which
then no longer follow the new counter, and its adds land on other symbols' sums. Software therefore
writes a cell's counters only with the cell's fingers stopped, and assigns them again after the write.
It writes them only while the cell has not been enabled since the core reset, as part of a state load,
or after the cell has been disabled for at least a subframe and 512 chips, so that no sum of the cell is
left in its memories.

Serving-cell change
-------------------

Registers
~~~~~~~~~

``serving`` names the cell whose subframes are decided for output. ``owner`` names the cell whose
output engine may emit symbols. The activation time (frame, subframe) is a source HS-PDSCH boundary in
antenna time, with a target cell and an armed bit.

Fates
~~~~~

The fate of each subframe of each cell is decided at the chip step of its HS-PDSCH boundary. Until then
its sums are held in the memories. The fates are output, output first, discard and discard after
switch. At a chip step the sequencer first checks the activation, then decides the boundaries of cell 0
and cell 1:

1. If the activation is armed and the serving cell's counter is at the activation time, the activation
   is reached. If the target cell is disabled, the activation is cancelled (a status bit records it)
   and nothing else changes. Otherwise ``serving`` becomes the target and the first target subframe is
   awaited.
2. A cell at its boundary that was the serving cell until this step (the activation source) gets
   discard after switch.
3. Otherwise a disabled cell gets discard.
4. Otherwise the serving cell gets output first if the first target subframe is awaited (and the wait
   ends), and output otherwise.
5. Every other cell gets discard.

The last source subframe is therefore the one that ends at the activation time, and the first target
subframe is the first target subframe that starts at or after it. Because the HS-SCCH part of a
subframe is held until its boundary, an activation written as late as the chip step before the
activation time still finds the target's HS-SCCH subframe complete, and a non-serving cell's subframes
are discarded as they complete, so its memories never fill.

Arming with an activation time that is already past, or writing one whose subframe number is above
4, is refused with an error response. So is arming while an activation is armed or awaited, or with
the serving cell as the target. The activation time and ``serving`` can be written only while no
activation is armed or awaited.

A write of ``serving`` sets ``owner`` to the same cell. When that moves ``owner`` to the other cell,
every output fate (output or output first) of the cell that was the owner becomes discard at the
write. That cell's engine then discards the rest of its subframe in progress, with no HARQ record,
and goes on with its next subframe as decided at that subframe's boundary. A write that leaves
``owner`` unchanged changes no fate.

Output engines
~~~~~~~~~~~~~~

Each cell has an output engine that walks its subframes in order. For each subframe it takes the
HS-SCCH sums (symbol *j* = 0 to 59, code slot *k* = 0 to 3, *k* fastest), then the HS-PDSCH sums
(*j* = 0 to 479, *k* = 0 to 4), then, for an output subframe, its HARQ record. At every chip step,
after the adds of that step, each engine, cell 0 first, consumes as many sums as it can:

* It waits while the subframe's fate is not decided.
* For an output fate it waits while ``owner`` is another cell. It then emits each complete sum,
  rounded to 8 bits, and writes its location to zero.
* For a discard fate it writes each complete sum to zero and emits nothing.
* It waits at the next sum until that sum is complete.
* After the last HS-PDSCH sum of a subframe it waits until the next subframe's fate is decided. For an
  output subframe it then emits the HARQ record: the cell, the subframe number *i*, harq_first when the
  fate was output first, and harq_last when the next subframe's fate is discard after switch.
* At the end of every subframe, output or discard, of the cell that ``owner`` names, ``owner`` becomes
  ``serving`` when the next subframe's fate is not an output fate. So the output passes to the target
  even when the source's last subframe was discarded because the source cell was disabled.

The source's last subframe and its HARQ record therefore go out before any target symbol, and the first
target subframe, whose sums were held meanwhile, follows. The engine of a cell is never more than one
subframe behind its latest boundary, which the memory sizes above allow for. A state in which an
engine has fallen further behind is outside the specification. A SERVING write never leaves an engine
in that state, because it discards the output fates of the cell that stops being the owner (Fates).

Activation status
~~~~~~~~~~~~~~~~~

The cycle in which ``owner`` takes the value of ``serving`` at the end of the owner's subframe, and so
changes, is the handoff. It sets the activation-completed bit (STATUS[6]), which tells software after
the fact that an armed activation ended in a switch. Polling ``owner`` cannot tell this reliably,
because the read races with the handoff. The next accepted ACT_CTRL write, arm or disarm, clears the
bit, as it clears the cancelled bit (STATUS[5]). A refused write clears nothing.

A SERVING or SEQ_STATE write sets ``owner`` without a handoff and leaves the bit as it is. A SEQ_STATE
write, which is part of a state load, is taken as written, also while an activation is armed or awaited,
and changes no fate. A SEQ_STATE write that leaves ``owner`` unequal to ``serving`` does lead to a
handoff by the rule above, at the end of a later subframe of the owner, and that handoff sets the bit. A
cancelled activation changes no owner, so after it the bit reads 0 with the cancelled bit set. A handoff
and an accepted ACT_CTRL write never fall in one cycle, because a register write takes effect only while
the datapath is quiet, between chip steps, and a handoff is made by an output engine within a chip step.
The outcome that the logic gives if they did is stated in the interface description (Gimpo-RAKE
interface, Concurrent requests); since the bench cannot make the two meet, it is proved on the handover
sequencer alone, where they can (``make check-meeting``).

TPC and CQI
-----------

At each chip step, after the adds and the frontier update, a cell whose frontier passes the end of its
TPC symbol of a slot (Phi(*n* - 1) < *E* <= Phi(*n*)) emits a TPC record if it is enabled and clears its
TPC entry in any case. A finger adds the weighted F-DPCH symbol of position ``tpc_pos`` of a slot when
the symbol is valid and not complete.

The pilot unit keeps, per cell, a signal and a noise sum (32-bit, saturating at 2\ :sup:`32` - 1). When
a finger completes a valid CPICH symbol it adds, with *h* before its update::

    signal += (h_I^2 + h_Q^2) >> 12
    noise  += ((x'_I - h_I)^2 + (x'_Q - h_Q)^2) >> 12

At each frame-aligned subframe boundary of an enabled cell, after that step's additions, the block emits
CQI = the number of thresholds *t*\ :sub:`k` (*k* = 0 to 29) with 16 x signal > *t*\ :sub:`k` x noise,
and clears both sums (for a disabled cell too). When both cells emit at one step, cell 0 goes first.

The block takes a cell's sums for the report, copying and clearing them, as soon as the cell's
combiner is done with the report step and the pilot unit is idle, and at the step's tail at the latest.
The combiner starts no later step of the cell before then, so the sums hold exactly the additions up to
the report step. The report itself starts at the step's tail, in the order that Order within a chip
step gives.

Rounding
--------

A value *v* is rounded to 8 bits with a shift *s* as follows. For *s* = 0 it is *v*. Otherwise it is
(*v* + 2\ :sup:`s-1`) >> *s* for *v* >= 0 and -((-*v* + 2\ :sup:`s-1`) >> *s*) for *v* < 0, which is
rounding to nearest with ties away from zero. The result saturates to -128 and 127. Symbols use
*s* = ``out_shift`` on I and Q. TPC uses *s* = ``out_shift`` + 1 on the 17-bit sum I + Q.

Order within a chip step
------------------------

The reference model and the RTL agree on this order, which matters wherever saturation makes additions
depend on their order:

1. Samples enter the packing register.
2. The activation and the subframe boundaries are decided (cell 0, then cell 1).
3. Fingers take their assignments and activity, then process their chips, cell 0 fingers 0 to
   FINGERS-1 and then cell 1. A finger that finishes an SF16 symbol adds its five weighted HS-PDSCH
   symbols (code slots 0 to 4) to the banks, updates its channel entries, and, where it finishes an
   SF128 or SF256 symbol, adds its weighted HS-SCCH symbols (code slots 0 to 3) to the HS-SCCH buffer,
   its weighted TPC symbol to the TPC entry, and its CPICH symbol to the pilot sums before updating *h*.
4. The packing register is written to memory when *n* is odd.
5. The frontiers are updated.
6. The output engines run (cell 0, then cell 1), then TPC and CQI records are emitted (cell 0, then
   cell 1).

Each output stream keeps this order. The streams are independent of one another.

The RTL overlaps the chip steps (Rates and pacing), and every value still sees its additions in this
order. A combiner serves its own cell's steps in order and the fingers of a step in finger order, and the
two cells' adds go to different entries, sums and pilot sums. The TPC adds, the frontier update and the
records of a step follow at its tail, with the tails in step order. The adds that a combiner makes for
later steps before that tail go only to sums that the step's frontier leaves incomplete (Completion).
The adds of the steps after a CQI report step reach the pilot sums only once the report's sums have been
taken (TPC and CQI).

A register access takes effect between two chip steps, with the datapath quiet: no chip step in flight
and no output engine with work left from the steps before. New chip steps wait while an access is
pending. A memory word write of the state load and a refused access need not wait. Every symbol, TPC
and HARQ record of the chip steps before an access has therefore left the block when the access is
answered. A CQI report is the exception. The block counts it out from the sums taken for its chip step
over about 540 cycles, one threshold every 18 cycles, while later steps and accesses go on, and it
reads each threshold register as it reaches it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 7.234 ns, or 6.510 ns in the 153.6 MHz grade
     - baseband PLL, north edge beside the keep-out
   * - ``ring_clk``
     - 52.083 ns
     - register ring, asynchronous to ``clk``

In scan shift both clocks are driven by the tester at 40 ns. Each domain has its own active-low reset,
asserted asynchronously and released through a two-stage synchronizer. In ``test_mode`` the
synchronizers are bypassed so that both resets are controlled from their ports.

A core reset alone clears every core register to its reset value (the configuration too), drops the
outputs' valid bits and ``smp_ready``, and after its release starts the 256-cycle sweep that writes
every word of the seven memories to zero. Outputs still in the pipeline when the reset is asserted are
lost. The ring node takes the core to be in reset from the fall of ``rst_n`` until the core's synchronized
release has passed two ``ring_clk`` flip-flops, and it answers every request for the block in that
time with an error response in place of the frame. The flag rises asynchronously to ``ring_clk``, and
the output register and the take decision sample it at the edge of every header that the node sends,
an answer in place or a response in an empty slot, so that the answer needs no extra ring cycle. A
reset that begins inside their setup and hold window can therefore leave that one header malformed.
For a write's response the status can then read 1 or 2.

A ring reset alone clears the ring node. The core keeps running with its configuration. A request
that the core has already seen is completed by the core, and its response is lost.

The handshake's held address, write data, direction and read data registers have no reset, and only
the request and acknowledge flip-flops do, so a reset on either side never changes data that the other
side is about to use. A request whose time in the ring node, from its header to its response, sees a
core reset is answered with an error and has no effect that outlasts the reset (Gimpo-RAKE
interface, Register ring).

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 7.234 ns (6.510 ns in the 153.6 MHz grade), ``ring_clk`` 52.083 ns
   * - ``scan_shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` and ``ring_clk`` 40 ns

Every flip-flop is a scan flip-flop. Eight chains serve the core domain and one the ring domain
(``scan_in[8:0]``, ``scan_out[8:0]``). Chains never mix the domains, so no lock-up latch is needed, and
no chain ends on a synchronizer's first stage. Clock gates are the kit's latch-based gate with a test
enable, behind ``clock_gate``. In release 1.1 they gate each finger's transform, each combiner, the
pilot unit and each accumulator entry, and release 1.2 adds a gate to every free bank that loads on
an enable (Clock gating). The memory enable of every macro is held off while ``test_mode`` is high, so shifting never writes a macro.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
   * - Sample buffer
     - ``sample_buffer``
     - ``u_smp``
   * - Cell timing
     - ``cell_timing``
     - ``u_timing_0``, ``u_timing_1``
   * - Finger, with ``gold_code`` and ``fht16``
     - ``finger``
     - ``g_cell[c].g_finger[f].u_finger``
   * - Accumulator file
     - ``acc_file``
     - ``u_acc``
   * - Pilot unit
     - ``pilot_unit``
     - ``u_pilot``
   * - Combiner
     - ``combiner``
     - ``u_comb_0``, ``u_comb_1``
   * - Handover sequencer
     - ``handover_seq``
     - ``u_seq``
   * - Register file
     - ``reg_file``
     - ``u_regs``
   * - Ring node
     - ``ring_node``
     - ``u_ring``
   * - Memories
     - ``sram_256x64``, ``sram_256x32``
     - ``u_sample_buffer``, ``u_bank_C_B``, ``u_scch_C``
   * - Clock gates, synchronizers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -

Size
~~~~

The requirements estimate 31,000 standard cells at four fingers per cell. The planned size of the block
is 46,679 logic cells at FINGERS = 3, the smallest value allowed, besides the seven macros. This is the
count of the sign-off size check in run r10, and run r12 gives the same. The first synthesis (run r00)
measured the units at FINGERS = 4 against the estimates that the plan started from, and three of them
exceed it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (cells)
     - First synthesis, FINGERS = 4 (cells)
   * - Combiner, each of two
     - 2,000
     - 4,590
   * - Register file
     - 2,200
     - 4,950
   * - Pilot unit
     - 2,000
     - 4,120

The eight fingers (about 13,100 cells against 16,000) and the accumulator file (4,780 against 5,000)
stay within their estimates. At FINGERS = 3 the flow's own synthesis of the same RTL gave 40,297 logic
cells, the RTL at its freeze 45,846, and the synthesis settings added after the freeze (see
`RTL freeze`_) the planned 46,679. Release 1.2's clock gates take the place of about 1,950 enable
multiplexers (`Clock gating`_), and its synthesis gives 42,434 logic cells by the same count (run r21);
the planned 46,679 stays the figure of releases 1.0 and 1.1. Release 1.3's registers, copies and pipeline
stages for 6.510 ns (`Speed grades`_) and its mapping for delay give 47,552 logic cells and 11,971
flip-flops (run r25). Release 1.4's mend of the chip step pacing (`Rates and pacing`_) holds each
finger's transform three chips longer, keeps five chip steps open and four steps of cell timing, and
its flow synthesis gives 50,596 logic cells and 12,316 flip-flops (run r27).

The locked limits give 62,000 cells. That figure is a ceiling at twice the requirements' estimate,
because synthesis settings alone move the count by up to a half, and it is not the planned size.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_sample_buffer``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 words of four samples
   * - ``u_bank_C_0``, ``u_bank_C_1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,000 HS-PDSCH sums of cell C, two per word
   * - ``u_scch_C``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 HS-SCCH sums of cell C

The read takes about 5.2 ns of the period at the slow corner, so every read is captured in a register
at the macro's pins, and the inputs come from registers at the pins too. The BIST port is tied off and
``A_DLY`` is tied high.

The pin registers (request, write, address, write data and byte mask) and the read capture have no
reset. The pin registers load at every clock edge and carry nothing from one cycle to the next, and
the read capture loads in the cycle after each read. In core reset the
sweep requests word 0 with every mask bit set, and after the release it writes every word before any
sum is read, so what they hold at power-up reaches no output. A reset on them would only stop the
writes to word 0 during reset. The byte-mask registers of a wrapper hold equal values once loaded,
but each bit can power up apart, so synthesis keeps them apart and every ``A_BM`` pin has its own
register.

Accumulator loop
~~~~~~~~~~~~~~~~

The loop sets the period. Its stages at the slow corner are budgeted as follows, against an allowed
(7.234 - 0.22) / 1.05 = 6.68 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Accumulate (ns)
     - Leaky (ns)
   * - Clock to Q of a scan flip-flop
     - 0.50
     - 0.50
   * - Read mux, one-hot select, up to 72 entries (38 at FINGERS = 3)
     - 1.40
     - 1.40
   * - Carry-save row
     -
     - 0.60
   * - Parallel-prefix add, 16 or 17 + K bits
     - 1.90
     - 2.10
   * - Saturation detect and select
     - 0.60
     -
   * - Select between the two forms
     - 0.30
     - 0.30
   * - Write data and enable fan-out
     - 0.90
     - 0.90
   * - Setup of a scan flip-flop
     - 0.50
     - 0.50
   * - Sum
     - 6.10
     - 6.30

At 6.510 ns the allowance is (6.510 - 0.22) / 1.05 = 5.99 ns, below the table's sums, so the table no
longer stands as a budget for the faster grade. The routed loop of release 1.2 (r21) measured 5.20 ns
from the launching clock pin to the capturing data pin at the slow corner: 0.67 ns clock to Q, 1.14 ns
read mux, 2.14 ns adder, saturation and form select, and 1.25 ns write data and enable fan-out. With
its launch and capture sharing the file's branch that gave +0.446 ns at 6.510 ns (r22). The loop's
input registers (read selects, write flags, form selects, addends) launch it as well, and release 1.3
hangs them on the same branch with as many clock stages as an entry; on the free tree they launched
up to 0.62 ns later and left -0.194 ns (r22).

The contribution, its sign and the operation arrive from registers outside the loop, and the
contribution is inverted before the loop, its +1 entering the adder as the carry-in. The saturating
form reads through a one-hot mux over the channel and TPC entries (38 at FINGERS = 3) and the leaky
form through one over the channel-estimate entries (6), so the leaky path has the shorter mux. The
adder is written out as a parallel-prefix tree and saturation is decided from its two top carries, in
parallel with the sum. Each entry has four copies of its select register, and write data is gated per
group of eight entries to split the fan-out. Each entry's write enable drives its own clock gate. The
loop is constrained as its own path group ``acc_loop``.

Floorplan
---------

The die is a 3:2 rectangle. Its size follows from the starting utilization of 53%, which is the area of
the standard cells that enter placement (every flip-flop counted at the size of its scan twin) plus the
seven macros, over the core area less the keep-out. With a core margin *m* of 10.08 um on every side
and a keep-out of W/5 by H/4 measured from the die corner, the free core area is
(W - 2 *m*)(2 W/3 - 2 *m*) - (W/5 - *m*)(W/6 - *m*), and the width W solves that quadratic.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area entering placement (scan twins)
     - 1,094,903 um2
   * - Macro area (five 256 x 64, two 256 x 32)
     - 564,880 um2
   * - Die
     - 2,247.84 x 1,498.56 um
   * - Core
     - 2,227.68 x 1,477.14 um, 10.08 um margin (11.34 um at the south edge, on the row grid)
   * - Keep-out (north-west corner)
     - 449.57 x 374.64 um, no cell, row, pin or wire on any layer
   * - Starting utilization
     - 53.1%

These figures come from the run recorded in ``runs/`` and are frozen at RTL freeze. The flow pins the
die and core to them, and the outline check fails on any other. Synthesis changes made after the
freeze (state machines kept in their encoding, equal registers kept apart, the accumulator loop mapped
on its own) and the spare cells raise the starting utilization on the frozen outline to 53.94% (run
r09).

RTL freeze
----------

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after the flow's synthesis (45,846
logic cells, 10,809 flip-flops). The outline that 53% starting utilization gives is frozen with it:
die 2,247.84 x 1,498.56 um, core margin 10.08 um (11.34 um at the south edge), keep-out 449.57 x
374.64 um in the north-west corner. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and names it.

The macros are placed by the floorplan script from the core edges and the macro sizes, never rotated
(R0 or MX), with halos of 20 um that are also placement blockages.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South-west corner
     - Sample buffer, MX so that its pins face north. Sample ports on the west edge just above it
   * - East column, north half
     - Cell 1 bank 0 (R0) at the top, a 100 um channel, cell 1 bank 1 (MX), then the cell 1 HS-SCCH
       buffer (R0) at the column's west end
   * - East column, middle band
     - Symbol ports at mid-height of the east edge
   * - East column, south half
     - The mirror of the north half for cell 0
   * - North edge
     - ``clk`` and ``rst_n`` just east of the keep-out
   * - South edge between the sample buffer and the column
     - Ring ports, then test ports, then CQI, TPC and HARQ ports
   * - West region, centre
     - The accumulator file with its loop logic (read mux, adder, saturation, write select), in a fence
       centred on (920, 750) um and sized for 60% density, between the fingers that update it and
       the east column

Signals and clocks route on Metal2 to TopMetal1. TopMetal2 belongs to the chip.

The accumulator file's fence holds its own cells and the unnamed loop logic between its entries, found
as the cells that lie both in the fan-out of the entries' outputs and in the fan-in of their inputs.
Global placement keeps them inside it. The fence is removed before detailed placement, which then
legalizes every cell next to its global place, and the tree's buffers and the hold and ECO buffers
of later stages sit next to their loads. Legalized inside the fence, release 1.2's netlist had the
file's cells pushed outward by 72 um at the median and the loop 5.4 ns worse (run r16). Until the clock tree is repaired, the entries' capture clock takes
0.8 ns more setup uncertainty than the rest of the core clock, which is what the loop lost from
placement with ideal clocks to the routed layout in run r08, so that placement and its repair still
buffer and size the loop where later stages can no longer.

Spare cells stand at the points of a 10 by 7 grid over the core, wherever a group clears the keep-out
and the macros' halos by 10 um: two inverters, two NAND2 and two NOR2 gates and one flip-flop, named
``spare_<row>_<column>_<kind>_<n>``, with their inputs held low by a tie cell of their own. The
flip-flops take the core clock so that the tree reaches them, and are held in reset.

Power grid
----------

The grid has Metal1 rails under every row and vertical TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, which are the block's supply pins. Metal5 straps, 2.0 um wide at a 20 um pitch, cross every
macro to reach its Metal4 supply pins and meet the TopMetal1 straps above it. The chip feeds the block
from horizontal TopMetal2 straps that cross it, one VDD and one VSS strap in every 150 um of height.
Their crossings with the block's TopMetal1 straps are the feed points of the static IR-drop analysis,
whose limit is 3% on each rail.

Clock gating
------------

Release 1.1 measured 103.15 mW on the workload (run r14): 53.08 mW in the clock network, 43.58 mW in
the registers, 3.89 mW in combinational logic and 2.61 mW in the macros. Of the 11,085 registers on
``clk``, 4,989 sit behind the 53 gates of the fingers' transforms, the combiners, the pilot unit and
the accumulator entries, 3,845 run free although the RTL loads them only on an enable, and 2,251 load
in every cycle. ``runs/r14_power_attribution.txt`` gives the power by unit and register bank. It is
made by ``flow/power_table.py`` from the sign-off power run, with each register's power, its enable
multiplexer's and its share of every clock buffer above it, and its clock and register totals (53.00
and 43.50 mW) follow the netlist's cells rather than the sign-off's groups. A free register with a
load enable costs 5.4 uW itself and 6.9 uW of clock branch, most of it in the ``sg13g2_buf_16`` leaf
buffers.

Release 1.2 puts every free bank that loads on an enable behind a ``clock_gate`` of its own, from four
bits up, together with the two-bit upper halves of the 18-bit code registers, which are written on
their own address. The gate's enable is the bank's complete load condition in the RTL, so each
register keeps its reset and its value in every cycle: the bank loads in exactly the cycles where it
loaded before and holds where it held, and the hold path of its enable multiplexer goes. A bank with
several sources keeps the multiplexer between them and is enabled by their union. Examples are the
cell counters (a chip step or a ring counter write), the output engines' positions (their advance or
a counter write), the Gold code states (a step, the reload after chip 38,399 or a finger start) and
the memory address word (a MEM_ADDR write or the step after each memory access). Registers that load
in every cycle stay free, since gating them would change their value between uses, and so do
registers of fewer than four bits, synchronizers and the ring domain. The gate's test enable is
``scan_en``, as for the older gates, so that shift clocks every bank.

.. list-table:: Gates added in release 1.2 and the expected savings (from r14's attribution)
   :header-rows: 1

   * - Unit
     - Banks and enable
     - Gates
     - Flops
     - Now (mW)
     - Expected saving (mW)
   * - Register file
     - each configuration register on its own accepted write, the memory data lanes and address
       word, the held command on the handshake's capture, the read data on the answer
     - 107
     - 1,208
     - 15.09
     - 13.10
   * - Memory wrappers
     - read data of the four combining banks, the sample buffer and the two HS-SCCH memories on the
       read strobe of the cycle before
     - 7
     - 384
     - 4.73
     - 4.04
   * - Pilot unit
     - job operands on the job's take, each cell's slot estimates on its request and kept sums on its
       CQI report
     - 13
     - 324
     - 3.90
     - 3.35
   * - Fingers (6)
     - Gold code states, delay and lag, chip, symbol and frame counts, symbol-done and frame-done
       flags, the transform's first and held chips, index and count, each on its complete load
       condition
     - 90
     - 822
     - 9.90
     - 8.46
   * - Combiners (2)
     - old and new sums, derotated symbol, pipeline words, selection registers, tick
     - 28
     - 323
     - 3.86
     - 3.29
   * - Sequencer, cell timing, step control, sample pipeline, accumulator results
     - positions, engine counts, activation frame, chip and frame counts, phase registers, bus
       registers, placement lanes, packing lanes, result registers
     - 45
     - 535
     - 6.66
     - 5.71
   * - Total
     - 
     - 290
     - 3,596
     - 44.14
     - 37.94

The RTL has 364 gates at FINGERS = 3. Beyond the table, the pilot unit's job operands are two banks,
the estimates on the take and the errors on the take or in the job's first cycle. Each combiner's new
sum is two banks, its I and Q halves, which are added in different cycles, and each combiner has a gate
for its TPC pair, which loads on the b clock of tick 7 of a program with a TPC symbol. Each finger's
transform has one gate for its second held chips and one for its third, and each cell timing unit has a
gate for each of its four kept step advances.

The expected saving counts a gated bank's register and multiplexer power in full and three quarters of
its clock branch, since the levels above a gate stay and carry about a quarter of a free register's
branch in this tree. The 290 gates add about 0.8 mW with their clock running. Gating alone is
expected to bring the block to between 66 and 72 mW, the upper figure if a newly gated register costs
what r14's gated registers do. The register file, the memory read data and the pilot unit alone
would give about 82 mW.

A gate whose registers the tree builder leaves on the gate's own output drives one ``sg13g2_buf_4``
that takes them, since eight clock pins on the gate's unit-strength output would miss the 150 ps
clock slew limit. Each enable is timed as a clock gating check at its gate. The longest enables are the
cell timing's frame-phase enable (an add and a wrap compare, 2.3 ns of slack before placement with
ideal clocks) and the sequencer's position enables, which pass through the combiner's acceptance
decode.

Clock tree
----------

The clock enters on the north edge beside the keep-out. A trunk of six ``sg13g2_buf_16`` buffers,
about 250 um apart, takes it along a horizontal leg just inside the north core edge and then down a
vertical run, midway between two TopMetal1 straps, to the centre of the register loads. Global routing
keeps the tree's upper nets on Metal5 (horizontal) and TopMetal1 (vertical), so the trunk never runs
along a TopMetal1 strap.

Below the trunk the tree builder makes the tree with at most eight sinks on a leaf, the kit's fanout
limit, and with its own balancing of the clock gates' branches turned off. The flow then balances the
tree from measured arrivals at the slow corner:

* The 44 clock gates of the accumulator file hang from one branch of their own, a root buffer and one
  buffer for each eight gates, so that the accumulator loop's launch and capture clocks share
  everything down to that branch. The branch is hung from the tree net whose arrival brings the
  file's registers to the mean arrival of the free registers.
* Every other clock gate and every leaf buffer of the free tree whose registers arrive late against
  that mean moves up the chain of buffers above it to the net that makes up the difference. Nothing
  is delayed at this stage, since added tree delay costs more in on-chip variation than it gains in
  skew.
* A clock net with more than eight loads, such as the ring clock's root when the builder leaves it
  with sixteen, is split into groups of eight under buffers of its driver's kind.
* The seven macros hang from a branch of their own, a root buffer and one buffer each for the sample
  buffer and the two halves of the east column, taken from the tree net that makes the macros' clock
  pins lead the mean register arrival by 0.8 ns at the slow corner (DR-7).

After the tree the constraints are read again, so that port budgets count from the mean register
arrival, and timing is repaired for setup at the slow corner and for hold at the fast corner.

The tree is balanced on placement estimates, and the extracted routes of its long nets differ from
them by up to 0.16 ns a net, either way. The two timing rounds on the routed database therefore
measure every clock gate and leaf buffer against the mean register arrival on the extracted layout.
A gate or leaf whose registers arrive more than 0.25 ns late moves below a new tap buffer on a tree
net that makes up the difference, and a leaf more than 0.25 ns early drives its registers through
one or two new buffers a round. On the routed layout added delay is the only way to bring an early leaf in
(Gimpo-RAKE ECO on the routed database, Repair rounds).

Release 1.2 tree
~~~~~~~~~~~~~~~~

In release 1.1 every buffer that the builder placed is an ``sg13g2_buf_16``: 2,274 of them take 52.07
of the 53.08 mW in the clock network (``runs/r14_power_attribution.txt``), about 27 uW each while
their clock runs, 20 uW of it internal. A leaf drives at most eight register clock pins (about 24 fF
and its wire), which an ``sg13g2_buf_4`` drives with 50 to 60 ps of slew at the typical corner for
5.0 uW of internal power, against 19.8 uW, and 3.7 fF of input capacitance against 17 fF. Driving the
leaf net itself costs the same with either buffer, so an open gated branch with ``sg13g2_buf_4``
leaves costs about 45% of what it did. After gating, the free registers carry about 18 mW of clock
branch, some 670 ``sg13g2_buf_16`` equivalents, so smaller leaf and branch buffers can save up to
about 11 mW more.

Release 1.2 builds the tree below the trunk with ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8``
above them, and keeps ``sg13g2_buf_16`` for the trunk and the roots of the accumulator and macro
branches. Four trees were tried on release 1.1's placement (``runs/r15_tree_trials.rst``): these
buffers halve the tree's clock power with every branch running (44.04 to 21.61 mW) with slack at
global routing within 0.02 ns of release 1.1's tree. The two-stage trunk of CR-4 cut the mean
insertion by 0.28 ns at the same power but lost 0.39 ns of worst slack at global routing, so the
six-stage trunk stays.

Speed grades
------------

Release 1.3 signs off one layout at two core clock periods. A multi-mode modem clocks the baseband
from 153.6 MHz, 40 cycles for each chip, so the same hard macro serves either chip. The grades share
the ring clock, the scan shift clock, the uncertainties, on-chip variation, the corners and the port
budgets, which stay in nanoseconds because the neighbours' delays do not scale with the clock.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Cycles a chip
     - Sign-off configuration
     - Functional constraints
   * - 138.24 MHz
     - 7.234 ns
     - 36
     - ``signoff/gimpo_rake.toml``
     - ``constraints/func.sdc``
   * - 153.6 MHz
     - 6.510 ns
     - 40
     - ``signoff/gimpo_rake_153p6mhz.toml``
     - ``constraints/func_153p6mhz.sdc``

The 153.6 MHz constraints are written from the 138.24 MHz file by ``constraints/grade_sdc.py``, which
changes only the clock's period and the bounds of one core period, and ``make check-grade-sdc`` holds
the committed file to it. The shift constraints serve both grades. The layout is built for the
faster grade, so every register-to-register path meets 6.510 ns, and the slower grade keeps 0.724 ns
more on each.

The chip step needs at least 32 cycles (Rates and pacing), so at 40 cycles a chip the front end paces
the steps and the function is the same at either grade. The workload of the bench offers a chip
every 36 cycles at both grades, so at 153.6 MHz it runs 11% faster than the air interface's chip
rate.

Timing budget
~~~~~~~~~~~~~

At 6.510 ns a register-to-register path has 6.510 - 0.22 = 6.29 ns at the slow corner, less the clock
skew between its two registers and the on-chip variation of their unshared clock paths. Below the
trunk the tree is about 2.1 ns deep, and 5% late on the launch side and 5% early on the capture side
cost about 0.2 ns between registers on different branches. The plan allows 0.5 ns of core clock
skew at the slow corner, the spread of the register arrivals, so the data, including clock to Q
(0.45 ns) and setup (0.33 ns), must fit in (6.29 - 0.5 - 0.2) / 1.05 = 5.32 ns, which leaves
4.54 ns for logic and wire. The mean insertion below the clock pin stays at about 3.2 ns, its value
in release 1.2, since a shorter tree helps only through the variation on its unshared part.

Release 1.2's layout timed at 6.510 ns (run r22) missed setup on 884 endpoints at the slow corner,
worst -0.679 ns, exactly those with less than 0.724 ns of slack at 7.234 ns. Typical and fast setup,
hold at every corner and the shift mode passed. Of the 884, 795 would pass without the launch-late
skew of their paths.

.. list-table:: Failing endpoints of release 1.2 at 6.510 ns and their fixes
   :header-rows: 1

   * - Class (r22 count, worst)
     - Cause
     - Fix in release 1.3
   * - Clock gate enables (12, -0.660 ns)
     - skew (all 12 pass without it), and enables that run through a decode or a shared pulse
     - the tree below, and the enables' logic shortened in the register file, the fingers and cell
       timing
   * - Register to register within a unit (541, -0.679 ns)
     - skew in 522 of them; the pilot sums' 32-bit carry chain, the CQI product's multiplier bit on
       one register, the register file's read multiplexer behind a binary decode
     - the tree; the pilot sums added in two halves with the high half's carry formed in the add
       cycle, the CQI product's addend registered, the SINR square in three stages, the errors formed
       in the job's first cycle; one-hot register selects
   * - Register to register across units (331, -0.650 ns)
     - skew in 261 of them; one combiner register (``slot_a``) deciding every memory port and the
       sequencer's acceptance; the sweep counter reaching the far bank; the finger rows; one sample
       lane register feeding every finger
     - the tree; the combiners' port decisions, accumulator requests and end-of-program compare
       from registers a cycle ahead, a sweep flag in each combiner, the finger rows in two
       registered steps, kept copies of the sample lane by nibble, the cell timing's largest lag
       and subframe boundary from registers
   * - Combiner multipliers and weighting add
     - the multiplier input stage behind a long operand net, and the 33-bit add or subtract in one
       stage
     - the multipliers in three stages (byte by nibble products, the outer and middle sums, the
       product), the F-DPCH request moved from tick 8 to tick 9, and the add in two halves
   * - ``acc_loop`` (+0.446 ns), SRAM read (+0.617 ns), macro inputs (+2.357 ns), ports (+0.855 ns)
     - pass
     - none

The first layout at 6.510 ns (run r23) failed on 56 endpoints before its ECO rounds, all of them
registers whose loads lie across the die: step control's register bus request into the accumulator
file, the combiners' memory selects to the far banks and the sequencer's request to combiner 0. Each
is now a register loaded a cycle ahead or a kept copy beside its loads. The logic outside the
accumulator loop is mapped for delay at 3.5 ns, as the loop itself is at 3.0 ns: mapped at the clock
period, wide adders came out as ripple chains (the pilot unit's CQI product at 5.1 ns). With that
mapping and the loop's input registers on the file's branch (trial t9), every path within a unit
passed on the routed layout before the ECO rounds. The final layout of r23 failed on one group, the
output shift register across the die into the sequencer's rounding (-0.116 ns). The rounding now
takes the shift from a copy in the sequencer that follows the register a cycle later. An OUT_SHIFT
write takes effect only with the datapath quiet, so no symbol is in the rounding stage in the cycle
that the copy lags.

The routing estimates put the cross-die paths up to 0.5 ns below the placement estimates (run
r24a: -0.130 ns after the clock stage, -0.598 ns at global routing over 144 endpoints), so the flow
repairs setup again at global routing, before detailed routing (-0.260 ns there in trial r24b). The
ECO rounds on the routed database then close the rest (runs r24a to r25).

None of these changes adds a cycle to an output or to a register access. A register access still
waits for the datapath to be quiet, and the pipelines that the changes deepen (the combiners' finger
rows and weighting, the pilot unit's job) finish within the steps that the access already waits
for.

Release 1.3 tree
~~~~~~~~~~~~~~~~

In release 1.2 the flow moved each late clock gate and leaf up the tree onto the net whose arrival
made up its lateness. The chosen nets took up to 120 loads, and the split of those nets into groups
of eight then put the free registers below them 0.4 to 0.8 ns late, so the core clock's registers
spread from 2.75 to 4.12 ns (r22). Release 1.3 hangs the late nodes that choose one net below new tap
buffers there (``sg13g2_buf_8``, eight nodes to a buffer), so that the chosen net keeps its own loads
at the builder's delay, and a net takes tap buffers only up to the fanout limit. The tap buffer's
own delay, 0.2 ns at the slow corner, is counted when a node chooses its net.

The macro clock lead stays 0.8 ns at the slow corner, against the mean register arrival. What the
paths see is the lead of each wrapper's own registers. At 6.510 ns the SRAM read needs its capture
registers at least 0.23 ns after the macro's clock pin (its slack was +0.617 ns at 0.85 ns in r22),
and the macro inputs allow the pin registers up to 3.2 ns after it (+2.357 ns). In r21 the capture
registers sat 0.60 to 0.90 ns and the pin registers 0.65 to 1.29 ns after their macro's pin at the
slow corner, and the flow's clock report (``final.clock.rpt``) gives both for every wrapper. Hold does not depend on the
period. The two-stage trunk of CR-4 stays out: its 0.28 ns shorter insertion would save about
0.03 ns of variation, against the 0.39 ns of worst slack that it lost at global routing in r15.

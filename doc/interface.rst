==========================
PIC ports and registers
==========================

The PIC talks to the tracking engine over three valid/ready links in the clk
domain. Samples and estimates come in, and correlation results go out. A host
configures the unit, loads its code memories and reads residuals through a
request/acknowledge register port in the cfg_clk domain. The arithmetic that
turns samples and estimates into residuals and results is given in PIC
specification and plan, section Formats, and the reference model follows it
bit for bit.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Compute clock, 115 MHz
   * - rst_n
     - in
     - 1
     - async
     - Compute-domain reset, active low
   * - cfg_clk
     - in
     - 1
     -
     - Configuration clock, 50 MHz, asynchronous to clk
   * - cfg_rst_n
     - in
     - 1
     - async
     - Configuration-domain reset, active low
   * - smp_data
     - in
     - 32
     - clk
     - Four raw samples
   * - smp_valid
     - in
     - 1
     - clk
     - Sample word valid
   * - smp_ready
     - out
     - 1
     - clk
     - Sample word accepted
   * - est_data
     - in
     - 64
     - clk
     - Estimate beat
   * - est_valid
     - in
     - 1
     - clk
     - Estimate beat valid
   * - est_ready
     - out
     - 1
     - clk
     - Estimate beat accepted
   * - acc_data
     - out
     - 54
     - clk
     - Result beat
   * - acc_valid
     - out
     - 1
     - clk
     - Result beat valid
   * - acc_ready
     - in
     - 1
     - clk
     - Result beat accepted
   * - reg_req
     - in
     - 1
     - cfg_clk
     - Register request
   * - reg_we
     - in
     - 1
     - cfg_clk
     - Write when 1, read when 0
   * - reg_addr
     - in
     - 12
     - cfg_clk
     - Word address
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - Write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - Register acknowledge
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - Read data, valid while reg_ack is 1 after a read
   * - scan_en
     - in
     - 1
     - test
     - Scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - test
     - Bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 8
     - test
     - Chain inputs, chains 0 to 6 on clk and chain 7 on cfg_clk
   * - scan_out
     - out
     - 8
     - test
     - Chain outputs

Every link and register port output comes straight from a flop, and every
input goes straight into one. No path runs from an input to an output, so the
ready outputs do not depend on valid in the same cycle. acc_ready also selects
whether the acc_valid and acc_data flops hold or load, since a beat taken at
an edge must leave the link at that edge.


Links
=====

A beat is transferred on a clk edge at which valid and ready are both 1. The
sender keeps valid high and the data unchanged until its beat is transferred,
and the PIC does the same on the result link. Ready may be high while valid is
low. During rst_n the PIC holds smp_ready, est_ready and acc_valid at 0.

Sample link
-----------

One smp_data word holds four consecutive samples. Sample k of the word (k = 0
to 3) is in bits [8k+7:8k], with I in [8k+3:8k] and Q in [8k+7:8k+4], each a
4-bit signed value. A block is 256 words, and word m holds samples 4m to 4m+3.
There is no framing signal. The first 256 words after reset form block 0, the
next 256 block 1, and so on.

Block k is written into raw buffer k mod 2. smp_ready is 1 while the buffer
being filled is free, except in the two cycles after a block's last word is
taken and in every other cycle while that last word is awaited. A buffer
becomes free once the cancellation of its previous block has read it
completely. With both buffers full, smp_ready stays 0 until one is freed.

Estimate link
-------------

An estimate set is a run of records closed by an end-of-set beat, and set k
belongs to sample block k, both counted from reset. A record is three beats, a
header, a carrier beat and a code beat, in that order. An end-of-set beat is a
single beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:62]
     - Kind. 0 is an end-of-set beat (all other bits are ignored), 1 a strong
       record, 2 a weak record and 3 is reserved.
   * - [59:56]
     - Index, the replica lane of a strong record or the channel of a weak one
   * - [51:48]
     - Code slot, 0 to 15
   * - [43:32]
     - Code length L in chips
   * - [7:0]
     - Amplitude, unsigned, strong records only
   * - others
     - Ignored

.. list-table:: Parameter beats
   :header-rows: 1
   :widths: 20 15 65

   * - Beat
     - Bits
     - Field
   * - Carrier
     - [31:0]
     - Carrier phase at sample 0, unsigned, 2^32 is one cycle
   * - Carrier
     - [63:32]
     - Carrier frequency, phase step per sample, modulo 2^32
   * - Code
     - [31:0]
     - Code phase at sample 0, chip index in [31:21], fraction in [20:0]
   * - Code
     - [63:32]
     - Code rate in chips per sample, same format

The code phase of a strong record is the replica's phase. The code phase of a
weak record is the phase of its late tap, and the prompt and early taps follow
half a chip and one chip later.

Clamps
~~~~~~

The receiver clamps each of these fields when it takes the record, in this
order, and sets STATUS.RANGE when a value changes. The model does the same.

1. Length. A length below 64 becomes 64 and one above 2,048 becomes 2,048.
   Otherwise, when L mod 64 is between 1 and 31, L becomes L - (L mod 64), so
   that the last code word of a slot holds no chips or at least 32. For
   example, 65 becomes 64 and 1,025 becomes 1,024, while 96, 1,023 (GPS L1
   C/A) and 2,046 (BeiDou B1I) are kept.
2. Rate. A rate of 2^20 (0.5 chip per sample) or more becomes 2^20 - 1.
3. Phase. When the chip index is L or more, after the length clamp, the phase
   becomes (L - 1) x 2^21 + 0x1F_FFFF, the last fraction of the last chip.

A value that a clamp leaves unchanged does not set RANGE.

Dropped records
~~~~~~~~~~~~~~~

A record of kind 3, a strong record with an index of REPLICA_LANES or more and
a weak record with an index of 12 or more are dropped. All three beats are
accepted at once without waiting for staging, nothing is staged and DROPPED
counts up by one. A dropped record does not set RANGE, but kind 3 sets
STATUS.KIND. When a set holds two records for the same lane or channel, the
later one wins.

Holding and pairing
~~~~~~~~~~~~~~~~~~~

The receiver has one staging copy of the strong records (part S) and one of
the weak records, in four parts W0 to W3, where W_p holds channels 3p to 3p+2.
All parts are free after reset.

- A strong header is accepted only while part S is free.
- A weak header for channel c is accepted only while part W(c/3) is free.
- An end-of-set beat is accepted only while every part is free. Accepting it
  closes the set and makes every part not free.
- Part S becomes free when the cancellation of the set's block starts, and
  part W_p when the block's pass p starts.

A beat that may not be accepted waits at the head of the receiver's short
input queue, and every beat behind it waits too. Up to four beats, the waiting
one included, can enter the queue. est_ready can fall and rise again before the
fourth has entered, and once four are in the queue it stays 0 until the waiting
beat has been taken. A testbench must therefore not rely on the cycle in which
est_ready falls, only on the bound of four. A set that arrives early therefore
waits, and never overwrites the set before it. A set without records is legal.
Its block is cancelled with every lane idle, so its residuals are 16 x raw, and
it gives no results. It is held like any other set, so set k+1 always pairs
with block k+1.

For example, while block k is still waiting for its samples, the strong
headers of set k+1 wait. Once block k's cancellation starts they are taken, and
the weak headers of set k+1 for channels 0 to 2 are then taken when block k's
pass 0 starts.

Result link
-----------

.. list-table:: Result beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [23:0]
     - I sum, signed
   * - [47:24]
     - Q sum, signed
   * - [53:50]
     - Channel, 0 to 11
   * - [49:48]
     - Tap, 0 early, 1 prompt, 2 late

Results leave block by block. Within a block the passes go in order 0 to 3,
within a pass the channels 3p, 3p+1 and 3p+2, and within a channel the early,
prompt and late beats. A channel without a record in its set sends nothing.
Results are never lost. A stalled result link stalls correlation, and with it
cancellation, the estimate link and the sample link in turn.


Register port
=============

Handshake
---------

The port uses a four-phase handshake. The host raises reg_req with reg_we,
reg_addr and reg_wdata and keeps them stable until reg_ack rises. The unit
performs the access in the clk domain and raises reg_ack, with reg_rdata valid
while reg_ack is 1 after a read. The host then drops reg_req, the unit drops
reg_ack, and the host may raise reg_req for the next access once reg_ack is 0.
An access has no fixed latency, because it crosses to the clk domain and back
and a memory access may wait for a free cycle. reg_rdata has no meaning after a
write.

Register map
------------

Addresses are 32-bit word addresses. Addresses not listed read 0 and ignore
writes, and so do writes to read-only registers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5049_4301
     - Fixed value
   * - 0x001
     - CONFIG
     - RO
     - 0x0000_0034 (pic), 0x0000_0036 (pic6)
     - [3:0] REPLICA_LANES, [7:4] correlator lanes (3)
   * - 0x002
     - WEIGHT
     - RW
     - 0x0000_0000
     - [7:0] partial-cancellation weight w, value w/256
   * - 0x003
     - STATUS
     - R/W1C
     - 0x0000_0004
     - [0] RANGE, [1] SEQUENCE, [2] CODE_LOST, [3] KIND, [4] SATURATED
       (pic6 ECO 1 only)
   * - 0x004
     - DROPPED
     - RO
     - 0x0000_0000
     - [15:0] dropped records, wraps
   * - 0x005
     - BLOCKS
     - RO
     - 0x0000_0000
     - [15:0] blocks whose cancellation has finished, wraps
   * - 0x006
     - WINDOW
     - RW
     - 0x0000_0000
     - [0] HOLD
   * - 0x007
     - WINDOW_BLOCK
     - RO
     - 0x0000_0000
     - [15:0] block shown in the residual window, [16] VALID
   * - 0x400 to 0x7FF
     - CODE_REP
     - RW
     - none
     - Code memory of the replica lanes
   * - 0x800 to 0xBFF
     - CODE_COR
     - RW
     - none
     - Code memory of the correlator lanes
   * - 0xC00 to 0xDFF
     - RESIDUAL
     - RO
     - none
     - Residual window, word a - 0xC00

The reset values are those after rst_n. Unused bits read 0. WEIGHT is sampled
when a block's cancellation starts, so a new weight applies from the next block
to start.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 15 77

   * - Bit
     - Name
     - Set when
   * - 0
     - RANGE
     - A clamp changed a field of an estimate record
   * - 1
     - SEQUENCE
     - A code high half was written with no low half staged, and the write
       was dropped
   * - 2
     - CODE_LOST
     - rst_n was asserted. Both code memories and the staged low half are
       invalid until the host reloads them.
   * - 3
     - KIND
     - A record of the reserved kind 3 was received
   * - 4
     - SATURATED
     - pic6 ECO 1 only. The combiner clamped the weighted replica sum of a
       cancelled sample at +511 or -512, in either channel.

Writing 1 to a bit clears it, and writing 0 leaves it. The hardware never
clears a bit itself, so the host clears CODE_LOST before it reloads both code
memories and reads it as 0 afterwards. rst_n clears every bit but CODE_LOST,
which it sets.

SATURATED
---------

SATURATED was added to pic6 by its first functional ECO (configuration
pic6_eco1, release 1.2). In pic, and in pic6 at release 1.1, bit 4 reads 0 and
a write to it has no effect. A clamped sample was not fully cancelled, so the
firmware can lower WEIGHT or take a lane out of the set when it sees the bit.
With four lanes the weighted sum stays within -504 and +504, so pic never
clamps.

The bit is set at the clk edge at which the clamped sample's difference is
registered. For sample k (0 to 3) of a raw word that is edge 3 + k of the
raw-to-residual table in the plan, counted from the edge at which the raw
buffer captures the word's read address. A STATUS read whose access starts in
the clk domain after that edge returns 1. In the model, the bit is the OR over
every cancelled sample of the clamp in either channel, from rst_n or the last
clear on.

Only samples that are cancelled count. Between blocks the combiner's pipeline
holds the last sums it was given, and after an rst_n during which clk stopped
it can still hold sums from before the reset. A clamp there sets nothing. The
first sample that can set the bit after rst_n is sample 0 of the first block
cancelled after it.

Code memories
-------------

Code word w of slot s (s = 0 to 15, w = 0 to 31) is memory word s x 32 + w and
holds chips 64w to 64w+63, chip 64w + b in bit b. A chip bit of 0 stands for
+1 and 1 for -1. In the register window, memory word n has two addresses,
base + 2n for the low half (bits [31:0]) and base + 2n + 1 for the high half
(bits [63:32]), where base is 0x400 for CODE_REP and 0x800 for CODE_COR. For
example, chips 0 to 31 of slot 3 in CODE_REP are at 0x4C0 and chips 32 to 63
at 0x4C1.

A write to a low half is kept in a staging register, which both memories
share. A write to a high half then writes the word {reg_wdata, staged low half}
into the memory and address of the high half, and empties the staging
register. The rules for other orders are these.

- A high half written with the staging register empty (after rst_n, or a
  second high half in a row) is dropped and sets STATUS.SEQUENCE.
- A second low half replaces the staged one.
- A high half for another word, or for the other memory, than the staged low
  half is written with that staged low half. Keeping the halves in order is the
  host's job.
- A read returns the addressed half of the word as stored in the macro and
  leaves the staging register as it is.

Slots are loaded with the same contents into both memories when a code serves
both strong and weak channels. After rst_n both memories must be reloaded,
starting with a low half.

Residual window
---------------

The window shows the residual buffer of the last block whose cancellation has
finished, and WINDOW_BLOCK gives that block's number. Residual word m (m = 0 to
511) holds samples 2m and 2m+1.

.. list-table:: Residual word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:0]
     - R_I of sample 2m
   * - [15:8]
     - R_Q of sample 2m
   * - [23:16]
     - R_I of sample 2m+1
   * - [31:24]
     - R_Q of sample 2m+1

With HOLD at 0 the window moves to each block as its cancellation finishes, so
a readout that spans that moment mixes two blocks. A readout of all 512 words
takes longer than a block interval. Setting HOLD freezes the shown buffer and
WINDOW_BLOCK. While HOLD is 1 the canceller does not take the shown buffer, so
the unit stalls at the next block that needs it and the links stall behind it.
Clearing HOLD moves the window at once to the last block whose cancellation
has finished, which may be a later block than the held one.

VALID is 0 until the first block has finished cancellation. HOLD set before
then holds no buffer and stalls nothing, and WINDOW_BLOCK stays 0 with VALID 0
until HOLD is cleared. Residual reads while VALID is 0 return undefined data.


Resets
======

rst_n and cfg_rst_n are active low and asserted asynchronously, and each is
released in its own domain. Each must stay asserted for at least 120 ns, with
both clocks running. clk may stop while rst_n is asserted, as long as both
clocks run for the last 120 ns of it. The derivation is in PIC specification
and plan, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - rst_n alone
     - Clears the whole compute domain: blocks and their numbering, sets,
       staging, buffer ownership, the result queue, counters, WEIGHT, WINDOW,
       STATUS and the staged code low half. Sets STATUS.CODE_LOST. Clears the
       cfg_clk half of the register handshake synchronously, through a
       synchronizer. Code memory and buffer contents are not cleared.
   * - cfg_rst_n alone
     - Clears the cfg_clk half of the register handshake at once, and the
       clk half synchronously through a synchronizer. Nothing else changes.
       Blocks, links and registers run on.
   * - both
     - Both effects.

The links see these rules.

- During rst_n, smp_ready, est_ready and acc_valid are 0. They fall as soon as
  rst_n is asserted, at any point of the clk period.
- A block or set partly received when rst_n is asserted is discarded. After
  rst_n, the first sample word is word 0 of block 0, and the first estimate
  beat is taken as the first beat of set 0. The sender must restart both links
  at these boundaries.
- Results queued or on the link when rst_n is asserted are lost.
- A beat presented in the first clk cycle after rst_n ends waits until the
  reset has passed the synchronizer and ready rises, and is then accepted.

The register port sees these rules.

- reg_ack falls at once when cfg_rst_n is asserted, and within 3 cfg_clk
  cycles when rst_n is asserted.
- reg_ack never rises while cfg_rst_n is asserted. After rst_n is asserted it
  can still rise within 2 cfg_clk cycles for an access finished before the
  reset, and never later until rst_n has ended.
- An access cut by a reset is not acknowledged. It may or may not have taken
  effect, and a write cut by rst_n leaves the code memories invalid in any case.
- If reg_req is still held when both resets are over, the access is then done
  once and acknowledged. This includes a request raised in the first cfg_clk
  cycle after a reset ends.

After rst_n, the host brings the unit up in the order given in PIC
integration notes, section Clocks and resets. After cfg_rst_n alone, the host
should repeat an access that was cut. A code word that was being written
should be written again from its low half, because the staging register is not
cleared by cfg_rst_n.


Shared resources
================

These are the places where two requests can meet on one address or resource,
with the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register access to a code memory and lane fetches
     - Lane fetches have priority. The register access waits for a cycle
       with no lane fetch. The wait is short, because lanes fetch two words
       each at the start of a block and then one word per 62 cycles or more.
   * - Code write to a slot that a running block uses
     - The values of that block's residuals, or of its correlation sums for
       CODE_COR, are undefined. Its result beats and their tags are as for
       any block. Later blocks use the new contents.
   * - Code write and lane fetch of the same word
     - The order is free for the block in flight, as in the row above.
   * - Code low half staged, then a high half for the other memory
     - The staged half is used, as for any word.
   * - Residual window reads and correlator reads of the same buffer
     - Both only read. Correlator reads have priority and take at most every
       other cycle, so a window read waits at most one cycle. Results are
       unaffected.
   * - Residual window and the canceller
     - The canceller never writes the shown buffer while HOLD is 1, and with
       HOLD at 0 it writes only the other buffer until the window has moved.
       A readout that spans a move mixes blocks.
   * - HOLD written in the cycle in which a block finishes cancellation
     - The order is free. WINDOW_BLOCK, read after the write, gives the
       block that is held.
   * - WEIGHT written in the cycle in which a block's cancellation starts
     - The order is free. The block uses either the old or the new weight.
   * - A STATUS bit cleared by the host in the cycle in which it is set
     - The order is free. The bit may read back set or clear.
   * - Two records for one lane or channel in a set
     - The later record wins.
   * - rst_n during a code write
     - The word may or may not be written. CODE_LOST is set in any case.

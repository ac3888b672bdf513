Run 36: port rules at their limits
==================================

Three sentences of doc/interface.rst and doc/integration.rst said something
that the design does not do, and four cases at the ports were not specified.
The RTL is right in each and meets the requirements, so only the documents
changed. We ran each case at the ports to see what the unit does before we
wrote it down: runs/ports/port_cases.sv on pic's RTL (four lanes) for the
first four items and the last two, and the locked testbench's workload run on
a copy of the workload case with reordered sets for the block interval.
runs/ports/run.sh runs both at commit 51aa4d9 and writes
runs/36-port-cases.txt. The cases print what the ports do and judge nothing.
They are not part of the testbench, sign-off or CI.

smp_ready around a block's last word
------------------------------------

The sample link said that smp_ready is 1 while the buffer being filled is
free. smp_ready is a flop computed a cycle ahead from the words counted, the
word in the port flop and the one that may still arrive, so once the 256th
word may be pending it falls without looking at the other buffer. With
smp_valid held high and both raw buffers free, it was 0 for two cycles after
word 255 although raw buffer 1 was free::

    cycle 281: smp_valid 1 smp_ready 1, word 255 taken
    cycle 282: smp_valid 1 smp_ready 0
    cycle 283: smp_valid 1 smp_ready 0
    cycle 284: smp_valid 1 smp_ready 1, word 256 taken

With word 255 held back it was 0 in every other cycle until the word came
(cycles 281 to 288), and 0 for two cycles after it. No word is lost, and a
block's 256 words take at most 258 cycles against an interval above 4,000.

est_ready behind a waiting beat
-------------------------------

Holding and pairing said that est_ready, once it falls, stays 0 until the
waiting beat has been taken. est_ready is computed a cycle ahead too, from the
queue count, the beat in the port flop and est_ready itself. With set 0
closed and no samples sent, a strong header of set 1 waits for part S. With it
and its two parameter beats in the queue and est_valid low, est_ready
alternated every cycle (cycles 33 to 41). Once a fourth beat had entered at
cycle 43 it stayed 0 until the header was taken after block 0's samples
arrived, and rose at cycle 315. Never more than four beats entered.

The bring-up order after rst_n
------------------------------

The integration notes had the host reload both code memories and then clear
CODE_LOST. Resets says, rightly, that a request still held when both resets
end is done once and acknowledged. In case bringup_clear_last the host
reloads slot 0, sets WEIGHT to 0x90 and writes STATUS = 0x4, and rst_n comes
for 140 ns 3 ns after reg_req rises::

    30295.0 ns: rst_n asserted for 140 ns
    30435.0 ns: rst_n released
    the STATUS write was acknowledged
    STATUS reads 0x00000000
    WEIGHT reads 0x00000000

The host sees its clear acknowledged and CODE_LOST at 0, and the unit runs
with weight 0. The new order clears first and checks last. With rst_n in its
clear, in the 71st access of its reload, in its check or in its WEIGHT write:

.. list-table::
   :header-rows: 1

   * - rst_n during
     - STATUS at the check
     - Rounds
     - After step 5
   * - the clear (step 2)
     - 0x0 (reload made wholly after the reset)
     - 1
     - STATUS 0x0, WEIGHT 0x90
   * - the reload (step 3)
     - 0x4, then 0x0
     - 2
     - STATUS 0x0, WEIGHT 0x90
   * - the check (step 4)
     - 0x4 (the read done again after the reset), then 0x0
     - 2
     - STATUS 0x0, WEIGHT 0x90
   * - the WEIGHT write (step 5)
     - 0x0
     - 1
     - STATUS 0x4, WEIGHT 0x90 (the write done again after the reset)

In every row the 32 words of slot 0 read back as loaded from both memories.

HOLD before the first block
---------------------------

The residual window did not say what HOLD does before VALID. With HOLD set
after reset and three blocks sent with empty sets, BLOCKS read 3, WINDOW_BLOCK
read 0x0 with HOLD set and 0x0001_0002 after HOLD was cleared. A HOLD write
cut by rst_n was done after the reset (WINDOW 0x1), and two blocks then ran
with WINDOW_BLOCK at 0x0.

The block interval and the order of a set's records
---------------------------------------------------

The plan's 4,214 cycles hold for the workload's order, strong records first
and weak records in channel order. A W3 header waits, with every beat behind
it, until the block before has started pass 3. The same case with channels
11, 10 and 9 first in every set, on the locked testbench (its results
unchanged, so the run passes)::

    workload at 4 lanes, sets as generated: ... FIGURE block_interval 4214
    workload at 4 lanes, channels 11, 10, 9 first: FIGURE block_interval 4253 BENCH PASS
    workload at 6 lanes, sets as generated: ... FIGURE block_interval 4218
    workload at 6 lanes, channels 11, 10, 9 first: FIGURE block_interval 4263 BENCH PASS

That is 39 cycles at four lanes and 45 at six, a cycle for each of the 13 or
15 records' beats held, and under the limit of 4,300.

A code write to a slot in use
-----------------------------

Shared resources said the block's results were undefined, which left open
whether beats could be missing or carry other tags. With all 16 records of a
set on slot 0 and slot 0 rewritten in both memories while block 1 ran, block
1 gave 36 beats with the tags of block 0 and none of its sums. Block 2, with
the new contents in place, gave the sums of block 3, which ran after slot 0
had been loaded again with the same new contents::

    block 1 against block 0: 36 of 36 tags equal, 0 of 36 sums equal
    block 3 against block 2: 36 of 36 tags equal, 36 of 36 sums equal
    block 2 against block 0: 36 of 36 tags equal, 0 of 36 sums equal

clk stopped during rst_n
------------------------

Resets asked for both clocks running, while SATURATED spoke of an rst_n during
which clk stopped. In case clock_stop block 1's 256 words and set 1's 49 beats
had been taken 600 cycles after the block began, so its cancellation was
under way, when rst_n was asserted. clk stopped 20 ns later for 2 us, then ran
for 120 ns before the release. After the bring-up, block 0 sent again gave
block 0's 36 beats of the first run exactly, BLOCKS read 1 and slot 0 read back
as loaded.

Documents changed
-----------------

.. list-table::
   :header-rows: 1

   * - Where
     - Before
     - After
   * - interface.rst, Sample link
     - smp_ready is 1 while the buffer being filled is free
     - ... except in the two cycles after a block's last word is taken and in
       every other cycle while that last word is awaited
   * - interface.rst, Holding and pairing
     - four beats can enter before est_ready falls, which then stays 0
     - est_ready can fall and rise again before the fourth has entered, and
       stays 0 once four are in the queue
   * - integration.rst, Clocks and resets, and interface.rst, STATUS bits and
       Resets
     - reload, then clear CODE_LOST and set WEIGHT
     - clear CODE_LOST, reload, read STATUS and start again while CODE_LOST
       is set, then set WEIGHT. Resets points to that order.
   * - interface.rst, Residual window
     - (not specified)
     - HOLD set before the first block holds no buffer and stalls nothing
   * - plan.rst, Block flow
     - (not specified)
     - the interval depends on the order of a set's records, up to 4,253
       cycles (pic6 4,263)
   * - interface.rst, Shared resources
     - that block's results are undefined
     - the values are undefined, the beats and tags are as for any block
   * - interface.rst, Resets
     - (not specified)
     - clk may stop during rst_n if both clocks run for its last 120 ns

``make CONFIG=picb_eco1 source`` still applies eco/picb_eco1's four patches,
03-interface.patch's two hunks at offsets of one and two lines.

Not checked
-----------

Every case ran once, on pic's RTL at four lanes, except the reordered
workload, which ran at four and six lanes. Nothing ran on a netlist or in
another configuration. That the macro enables clear at the first clk edge
after the stop was not looked at inside the unit, only its results afterwards.
That block 1 was in its cancellation when rst_n came is inferred from the
cycle counts, not seen inside the unit. The reload in the bring-up cases loads
slot 0 alone, not both whole memories.

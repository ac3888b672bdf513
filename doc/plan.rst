==========================
PIC specification and plan
==========================

The PIC is the parallel interference cancellation unit of the receiver. It
takes 1,024-sample blocks of raw 4-bit I/Q samples from the tracking engine,
rebuilds the signals of up to four strong satellites (REPLICA_LANES) from the engine's
estimates, subtracts a weighted share of their sum and correlates the residual
for up to 12 weak channels. Each weak channel gets early, prompt and late sums
for every block, which go back to the tracking engine on the result link.

The unit is one flat block called ``pic`` in IHP SG13G2 with six SRAM macros,
built for 115 MHz at the slow corner (1.08 V, 125 C). We keep it flat because
at about 31,000 cells a flat layout is quick to run and a hierarchy would only
add abstracts, split the IR-drop budget and create boundary antennas.

Everything seen at the ports and registers is specified in PIC ports and
registers. This document covers the inside of the block and how we plan to
build and check it.


Block flow
==========

A block passes through three phases. The sample link fills one raw buffer
while the other is cancelled. Cancellation reads its raw buffer once, at one
sample per cycle, and writes a residual buffer. Correlation then reads that
residual buffer four times, once per pass of three channels, while the next
block is cancelled into the other residual buffer. Correlation is the longest
phase, so it sets the block interval.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Phase
     - Cycles (plan estimate)
     - Notes
   * - Fill raw buffer
     - 256 words or more
     - Paced by the sample link. One 32-bit word holds four samples.
   * - Cancel
     - 1,024 + about 30
     - The lanes load their records and code windows, and the pipeline fills.
   * - Correlate
     - 4 x (1,024 + about 30)
     - Each pass ends with a pipeline drain, a dump, the next load and a
       code window fetch.
   * - Block interval
     - 4,214 measured (plan about 4,210)
     - The specification's limit is 4,300. Real time is 7,194.

The gap between two passes is the drain of the residual read and correlator
pipelines (about 13 cycles), the dump (2), the load and settling of the next
pass's records (4) and the fetch of three two-word code windows from one memory
(about 10). That is about 29 cycles, so four passes take about 4,212 cycles.
Cancellation of block k+1 overlaps the correlation of block k, but not all of
it. Set k+1 can close only once block k's pass 3 has loaded its weak records,
so the cancellation of block k+1 starts at pass 3 and its 1,024 samples plus
pipeline fill end a little after that pass. The block interval is therefore
three passes and one cancellation. The workload run measures 4,214 cycles
(run 05 in runs/), 86 cycles (2%) under the limit of 4,300, after the lanes
were changed to send both window fetches back to back, which saved 16 cycles
a block. The workload sends each set's strong records first and its weak
records in channel order. A W3 record ahead of the others holds them until
pass 3 starts, and each beat held adds a cycle, so with one record per lane
and channel the interval reaches 4,214 + 39 = 4,253 cycles (pic6 4,263, run
36).

The estimate set for block k pairs with sample block k, both counted from
reset. A set is a run of records closed by an end-of-set beat. Strong records
go to the replica lanes and weak records to the correlator lanes. A lane or
channel with no record in a set is idle for that block.


Units and instances
===================

Each module is in a file of its own. Instance names are fixed, because the
floorplan scripts and the sign-off configuration find objects by them.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Instance
     - Module
     - Function
   * - u_sample_in
     - pic_sample_in
     - Sample link receiver, raw buffer writes, ping-pong select
   * - u_estimate_in
     - pic_estimate_in
     - Estimate link receiver, clamps, record decode, staging registers
   * - u_block_ctrl
     - pic_block_ctrl
     - Buffer ownership, block sequencing, residual window, block count
   * - gen_lane[i].u_lane
     - pic_replica_lane
     - Carrier NCO, sine and cosine table, code NCO, code window,
       amplitude multiply
   * - u_code_rep_rd, u_code_cor_rd
     - pic_code_reader
     - Shares one code memory between lane fetches and register access
   * - u_combiner
     - pic_combiner
     - Lane mask, adder tree, weight multiply, round and saturate
   * - u_canceller
     - pic_canceller
     - Raw read, sample alignment, subtract, saturate, residual pack and
       write
   * - gen_corr[j].u_corr
     - pic_correlator_lane
     - Carrier and code NCOs, early, prompt and late taps, six accumulators
       and their dump registers
   * - u_corr_seq
     - pic_corr_sequencer
     - Four passes of three channels, loads, dumps, residual reads
   * - u_result_out
     - pic_result_out
     - Result queue and result link
   * - u_regs
     - pic_regs
     - Compute-domain registers, code and residual windows
   * - u_reg_port
     - pic_reg_port
     - Register port in the configuration domain and its half of the
       handshake
   * - u_raw0, u_raw1
     - pic_sram_256x32
     - Raw sample buffers
   * - u_res0, u_res1
     - pic_sram_512x32
     - Residual buffers
   * - u_code_rep, u_code_cor
     - pic_sram_512x64
     - Code memories of the replica and correlator lanes

The shared leaf modules are pic_carrier_nco, pic_code_nco and pic_sincos, and
the package pic_pkg holds the latencies and register addresses. Clock gates,
synchronizers and reset synchronizers are instantiated only through
pic_clock_gate, pic_sync and pic_reset_sync. The macro inside each SRAM
wrapper is named u_mem (for example u_raw0/u_mem).

The replica lane count is the parameter REPLICA_LANES, planned at 6 and
accepted from 4 to 8. It sets how many strong satellites are removed per block,
not the block rate. The first synthesis gave 40,621 cells at six lanes, and
four lanes (35,411 cells) come nearest to the 31,000-cell estimate, so
REPLICA_LANES is 4 (run 01 in runs/). There are always three correlator lanes.

With GPS and BeiDou tracked together, more than four strong satellites are
often in view, so a second configuration, pic6, builds the same RTL with six
replica lanes. The lane count comes from the define PIC_REPLICA_LANES (4 when
it is not set), which each configuration's design file and synthesis set. Both
configurations have the top ``pic`` with the same ports, clocks, modes and pin
order, and each has its own outline, layout, views and sign-off.


Formats
=======

Arithmetic is two's complement. Every narrowing adds half an LSB of the result
and then shifts right arithmetically, so a tie rounds towards plus infinity
(1.5 becomes 2 and -1.5 becomes -1). It then saturates to the result's range.
The reference model in model/ follows this section bit for bit.

NCOs
----

Carrier phases are unsigned 32-bit fractions of a cycle, and a carrier
frequency is the phase step per sample, modulo 2^32. For example, a carrier
offset of 1 kHz at 16.368 Msps is a step of 262,400.

A code phase has an 11-bit chip index in bits [31:21] above a 21-bit fraction,
and the code rate has the same format in chips per sample. GPS L1 C/A at 16
samples per chip has a rate of 0x0002_0000. The code NCO adds the rate in 33
bits and subtracts L x 2^21 once when the sum reaches it, where L is the
record's code length. Because rates stay below 0.5 chip per sample, one compare
and subtract always wraps the phase.

Sine and cosine table
---------------------

The table holds a quarter wave of 64 entries,
Q[k] = round(127 x sin(2 pi (k + 0.5) / 256)) for k = 0 to 63, with values
from 2 to 127. The index is the top eight bits of the carrier phase. For index
i with quadrant q = i[7:6] and k = i[5:0], SIN[i] is Q[k], Q[63-k], -Q[k] and
-Q[63-k] for q = 0, 1, 2 and 3. COS[i] is SIN[(i + 64) mod 256]. The half-step
offset keeps zero out of the table, so the wave has no DC and both halves are
exact mirrors.

Replica lanes and combiner
--------------------------

Lane i rebuilds strong record i. For sample n it takes the chip
c = phi_n[31:21] of its code slot, which is bit (c mod 64) of code word
slot x 32 + c / 64. A chip bit of 0 stands for +1 and 1 for -1. The lane's
products are P_I = A x COS and P_Q = A x SIN, with the unsigned 8-bit
amplitude A, negated when the chip is 1. They are exact 17-bit values.

The combiner masks each lane with the lane's enable for the block, held in a
reset flop on the free-running clock, so an idle or gated lane adds exactly
zero whatever its registers hold. The sum S of up to eight lanes reaches
8 x 255 x 127 = 259,080 in magnitude and is kept in 20 bits without
saturation. With the 8-bit weight w (value w/256, sampled when the block's
cancellation starts), the cancel value is

  C = sat10((S x w + 2^15) >>> 16), in [-512, 511].

The canceller works in units of 1/16 of a raw LSB. Its residual is

  R = sat8(16 x raw - C), in [-128, 127],

for I and Q alike. For example, one lane with A = 64 at weight 0xC0 removes a
carrier of 64 x 127 x 192 / 65,536 = 23.8 residual LSBs peak, which is about
1.5 raw LSBs. A = 255 at full weight rebuilds about 7.9 raw LSBs peak.

Correlator
----------

A correlator lane mixes each residual sample down with its carrier,

  x_I = R_I x COS + R_Q x SIN and x_Q = R_Q x COS - R_I x SIN,

which are 17-bit values up to 32,512 in magnitude. Each is rounded by one bit
and saturated symmetrically to 14 bits,
m = clamp((x + 1) >>> 1, -8191, 8191).

The record's code phase is the late tap's. The prompt chip is taken from the
late phase plus half a chip (2^20), wrapped at L, and the early chip is the
late chip plus one, wrapped to 0 at L. Each tap adds m or -m, by its chip, to
its I and Q accumulators. The accumulators start at zero for each pass and
hold 24 bits. After 1,024 samples their magnitude is at most
1,024 x 8,191 = 8,387,584, which is below 2^23 = 8,388,608, so the accumulate
loop needs no saturation. The symmetric clamp matters here. With -8,192
allowed, a negated product could reach +2^23 and overflow.

Narrowing points
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Value
     - Width
     - Narrowing
   * - Lane product P
     - 17 bits
     - exact
   * - Lane sum S
     - 20 bits
     - exact
   * - Cancel value C
     - 10 bits
     - round at 2^16, saturate
   * - Residual R
     - 8 bits
     - saturate
   * - Mixed product m
     - 14 bits
     - round at 2^1, saturate to +-8,191
   * - Accumulation
     - 24 bits
     - exact


Sequencing and staging
======================

Raw block k goes to raw[k mod 2] and is cancelled into res[k mod 2], from
which it is correlated. A raw buffer is free again when its cancellation has
read it completely. A residual buffer belongs to its block from the start of
cancellation to the end of correlation.

There is one staging copy of the strong records (part S) and one of the weak
records, split into four parts W0 to W3 by pass (W_p holds channels 3p to
3p+2). Each part has a free flag, and all parts are free after reset. A record
header waits on the link until its part is free. The end-of-set beat waits
until every part is free, so a set, even one without records, is closed only
after the set before it has been taken in full. Closing a set makes every part
not free. Part S is loaded into the lanes, and becomes free, when the block's
cancellation starts. Part W_p is loaded into the correlator lanes, and becomes
free, when the block's pass p starts.

Cancellation of block k starts when raw[k mod 2] is full, set k is closed,
res[k mod 2] is free and res[k mod 2] is not held by the residual window.
Correlation of block k starts when its cancellation is done and block k-1's
correlation is done. Each pass waits until the result queue has taken every
result of the pass before it, so a stalled result link stalls correlation and
loses nothing. All four passes always run, and a pass with no channel still
takes its 1,024 cycles.


Memories
========

All six memories are IHP single-port macros in wrappers. A wrapper ties the
BIST inputs low, A_DLY high and the bit mask high, and registers A_DOUT in
flops placed at the macro's pin edge. Nothing else sits on A_DOUT, because its
clock-to-output at the slow corner is about 6.4 to 6.6 ns for the 512-word
macros and 5.1 to 5.3 ns for the 256-word ones. Read data is therefore in the
wrapper's register two cycles after the address.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - u_raw0, u_raw1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - raw samples
   * - u_res0, u_res1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - residuals
   * - u_code_rep, u_code_cor
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - codes

Together the macros cover 558,622 um2.

A code memory holds 16 slots of 32 words, and word w of slot s is at address
s x 32 + w with chip 64w + b in bit b. A lane holds the word of its current
chip and the next word (modulo the number of words in the code) and fetches
one word ahead each time its phase enters a new word. A correlator lane
anchors its two words on the late tap, so the prompt and early taps, at most
one chip later, always fall within them.

The refill time sets the rule for short last words. When a replica lane enters
a full word, it has 64 chips, or 128 cycles at 0.5 chip per sample, to fetch
the word after it. A correlator lane has one chip less, because its early tap
runs one chip ahead of the window's anchor. A fetch waits for at most one
request of every other lane on the same memory and then takes four cycles, so
it needs at most about 12 cycles with eight lanes. The last word of a code can
be short, and if it held a single chip (length 65) the next fetch would have
2 cycles. We therefore accept only lengths whose last word is full or holds at
least 32 chips, which leaves at least 62 cycles, and the estimate receiver
rounds other lengths down to a multiple of 64. Lengths 1,023 (GPS L1 C/A,
last word 63 chips) and 2,046 (BeiDou B1I, 62 chips) are unchanged.

The register port writes a 64-bit code word in two halves. The low half is
kept in one staging register shared by both memories, and the high half writes
the whole word, so the macro's bit mask can stay tied high. Lane fetches have
priority over register access to a code memory.

The register port can also read the residual buffer of the last cancelled
block. A readout of 512 words takes longer than a block interval, so a hold
bit keeps the shown buffer from the canceller.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - clk
     - 8.6957 ns (115 MHz)
     - Datapaths, links, SRAMs, compute-domain registers
   * - cfg_clk
     - 20 ns (50 MHz)
     - Register port and its half of the handshake, asynchronous to clk

The only crossing is the register handshake between u_reg_port and u_regs.
Request and acknowledge are levels passed through pic_sync, and the address,
write data and read data are held in registers that do not change while a
level that announces them is in flight. The constraints bound each crossing
path to one clk period, so the held words settle before the synchronized level
arrives.

rst_n and cfg_rst_n are asserted asynchronously and released through a
two-flop pic_reset_sync in their own domain. rst_n clears the whole compute
domain. cfg_rst_n clears only the cfg_clk half of the handshake. Each domain
also learns of the other domain's reset through a pic_sync that carries the
other reset's level, both edges synchronized, and uses it as a synchronous
clear of its own half of the handshake. A reset of one domain therefore never
changes the other domain's logic between its clock edges. The held address,
write data and read data registers have no reset at all. The macro enables are
also cleared synchronously, at the next clk edge, so a reset never changes a
macro input just after a clock edge and the macros' hold times are kept.

rst_n leaves the code memories holding whatever they held, but a write cut by
the reset, or a staged low half lost with it, can leave a word wrong. rst_n
therefore sets the status bit CODE_LOST, and the host reloads both code
memories before it starts blocks again.

The minimum length of each reset is 120 ns with both clocks running. The
longest chain that a reset must complete is rst_n seen from the cfg_clk
domain. Up to 20 ns pass before the first cfg_clk edge samples it. If that
sample goes metastable and resolves to the old level, the next edge takes it.
One more edge passes it through the synchronizer's second flop, and the clear
acts on the edge after that. This is at most four cfg_clk periods (80 ns), and
we add two periods as margin, so the clear has acted well before the reset
ends. The same count for cfg_rst_n seen from the compute domain gives four clk
periods (35 ns). The compute domain's own flops clear at once, apart from the
macro enables, which need one clk edge.

The port behaviour of each reset alone and of both together, including
reg_ack, is given in PIC ports and registers, section Resets.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 15

   * - Mode
     - clk, cfg_clk
     - scan_en
     - test_mode
   * - func
     - 8.6957 ns, 20 ns
     - 0
     - 0
   * - shift
     - 50 ns, 50 ns
     - 1
     - 1

Full scan uses seven chains in the clk domain (scan_in[6:0] to scan_out[6:0])
and one in the cfg_clk domain (scan_in[7] to scan_out[7]). The chains are
stitched by location after the first global placement, so no chain crosses a
domain and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. The RTL ties scan_out low and leaves scan_in unread until
stitching. test_mode bypasses every reset synchronizer, so the reset ports
drive the flops directly during test.

Each replica lane and each correlator lane has its own pic_clock_gate, enabled
while the lane is active for the block or being loaded. Synthesis infers
further gates for the staging registers and register banks. Every gate is
sg13g2_slgcp_1 with its test enable on scan_en.


Floorplan
=========

Outline
-------

The die is W wide and 1.3 W tall, and the core is inset 30 um on each side.
The starting utilization is (synthesized cell area + macro area) / core area =
54%, taken on the netlist that enters the floorplan. So the core area is
(A_cells + 558,622 um2) / 0.54 and W follows from
(W - 60)(1.3 W - 60) = core area.

The cell area, and with it the outline, is set from the synthesized netlist.
The plan estimated 0.60 mm2 of cells, a core of about 2.15 mm2 and a die of
about 1,338 x 1,739 um. The frozen RTL at four lanes synthesizes to 725,511 um2
of standard cells, so the core is (725,511 + 558,622) / 0.54 = 2,378,000 um2.
The core height is rounded to a whole number of 3.78 um rows and the core
corners to the site grid, which gives a die of 1,407.15 x 1,829.295 um (ratio
1.30000), a core of 1,346.88 x 1,769.04 um and a starting utilization of
53.89% (runs 03 and 04 in runs/).

The six-lane derivative (configuration pic6, the same RTL with
REPLICA_LANES 6) is derived from its own synthesis in the same way. Its
netlist enters the floorplan with 825,260 um2 of standard cells, so the core
is (825,260 + 558,622) / 0.54 = 2,562,744 um2. The same rounding gives a die
of 1,456.6 x 1,893.58 um (ratio 1.30000, 2,758,189 um2), a core of 1,396.32 x
1,833.3 um and a starting utilization of 54.06%. The two extra lanes, the
wider combiner and the larger staging registers add 99,749 um2 of cells, and
the die grows by 49.45 um in width and 64.285 um in height.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - pic (4 lanes)
     - pic6 (6 lanes)
   * - Standard cells at the floorplan, um2
     - 725,511
     - 825,260
   * - Core, um
     - 1,346.88 x 1,769.04
     - 1,396.32 x 1,833.3
   * - Die, um
     - 1,407.15 x 1,829.295
     - 1,456.6 x 1,893.58
   * - Die area, um2
     - 2,574,092
     - 2,758,189
   * - Starting utilization
     - 53.89%
     - 54.06%

Rows and bands
--------------

The data flow runs from south to north, as the west pins do. The macros sit in
four rows against the east core edge, which leaves a logic column along the
west edge for the links and for traffic between the bands. Over a macro only
Metal5 is free, and it runs east to west, so north to south traffic uses the
west column. The router also uses the 30 um strip between the macros and the
east die edge as a second channel: in pic's routed layout 79 of the 194 nets
that cross rows B and M run there on Metal2 and Metal4.

.. list-table::
   :header-rows: 1
   :widths: 25 35 15 25

   * - Row, south to north
     - Contents
     - Orientation
     - Pins face
   * - A, on the south core edge
     - u_raw0, u_raw1 side by side
     - MX
     - north, into band 1
   * - band 1
     - replica lanes, combiner, canceller, code reader for u_code_rep,
       strong staging
     -
     -
   * - B
     - u_code_rep
     - R0
     - south, into band 1
   * - M, back to back with B
     - u_res0, u_res1 side by side
     - MX
     - north, into band 2
   * - band 2
     - correlator lanes, weak staging, sequencer, result queue
     -
     -
   * - C, on the north core edge
     - u_code_cor
     - R0
     - south, into band 2

Macros keep a 20 um halo on their pin edge and 5 um on every other edge, and
are never rotated (R0 or MX only). The macro rows take
(118.78 + 20) + (20 + 191.34 + 5 + 191.34 + 20) + (20 + 191.34) = 777.8 um of
the core height, and the rest goes to the two bands. Rows A and M are
838.28 um wide with their closed channel, and B and C are 784.48 um, so the
west column is about 435 um wide beside A and M and about 489 um beside B and C
for the estimated core width of 1,278 um.

The band heights are set from the synthesized area by unit, so that both
bands start at the same density. With the size estimate below, band 1 would
hold about 14,700 cells and band 2 about 14,900, so for the estimated core the
remaining 900 um would split into two bands of about 450 um each. The four-lane
netlist puts 332,887 um2 of cells in band 1 and 392,624 um2 in band 2, which
gives bands of 456.64 and 534.60 um, both at a starting density of 0.415.

The sample receiver sits in the south-west corner and the estimate receiver in
the west column beside rows B and M. The result queue and the register port
sit in the north-west corner below the north pins. Canceller writes reach
u_res0 and u_res1 through the west column, through one register stage placed
near them.

Channels and keep-outs
----------------------

Macros never abut, because their Metal4 supply stripes and the Metal1 and
Metal2 stubs at their edges would short or break spacing across the seam. A
channel between macros is either at least 40 um wide or closed. A closed
channel is a 5 um gap under a hard placement blockage with no signal routing
below Metal5. The channels between u_raw0 and u_raw1, between u_res0 and
u_res1 and between rows B and M are closed.

Pins
----

The sample, estimate and result links sit on the west edge, from south to
north in that order, each LSB first with valid and ready after its data. Each
group is centred on the unit that serves it, so the samples lie near the
south-west corner, the estimates beside rows B and M and the results near the
north-west corner. The register port, clocks, resets and scan pins use the
west part of the north edge. West pins use Metal3 and north pins Metal4, the
layers that run across each edge. The exact order is in the pin-order file
described in PIC integration notes, section Pins.

Power grid
----------

Metal1 rails run along every row. TopMetal1 straps run north to south across
the whole die and are also the block's supply pins. Over the macros, Metal5
straps run east to west and join the macros' Metal4 supply stripes to the
TopMetal1 straps. In the bands the rails reach TopMetal1 through via stacks.
Signals use Metal1 to Metal5, and TopMetal2 is left to the chip. Strap widths
and pitches are set in the power grid script and checked against the 3% static
IR-drop limit per rail.


Timing plan
===========

Single-cycle loops
------------------

The single-cycle loops set the clock. They are the phase add of each carrier
NCO, the phase add, wrap and chip select of each code NCO, and each
accumulate-and-dump. Each loop starts and ends at registers with nothing else
inside it. Every other path is pipelined so that at placement no path needs
more than about 6.5 ns at the slow corner, which leaves room for the scan mux,
skew and the 5% derates in the 8.70 ns period. A project script lists every
loop with its slow-corner slack on the routed netlist and confirms that each
is still one cycle.

Raw to residual latency
-----------------------

The latency counts from the clk edge at which a raw buffer captures a read
address to the edge at which a residual buffer captures the write that holds a
residual of that word. The specification's limit is 11 cycles, which ties each
residual to the time tag of its block. The plan is 10 cycles for the last
sample of a word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 0
     - raw buffer captures the read address
   * - 1
     - raw word in the wrapper's read register
   * - 2 to 5
     - samples 0 to 3 selected into the sample register, one per cycle
   * - 6
     - sample 3 minus the cancel value, registered
   * - 7
     - saturated to 8 bits, registered
   * - 8
     - samples 2 and 3 packed into the write word
   * - 9
     - write word in the register stage near u_res0 and u_res1
   * - 10
     - residual buffer captures the write

The replica pipeline (NCOs, table, product, adder tree and weight multiply,
4 + 5 cycles) does not depend on raw data. The canceller starts the lanes early
enough for each cancel value to meet its raw sample at edge 6, so that pipeline
can be as deep as timing needs. The gate-level simulation of the routed netlist
measures the latency.

Ports
-----

Every link and register port output comes straight from a flop, and every
input goes straight into one, so no path runs from an input to an output. The
one exception is acc_ready, which also drives the hold multiplexer of the
acc_valid and acc_data flops. A beat must leave those flops at the edge where
it is taken, and only a one-cycle ready latency on the link could avoid that,
so we keep the multiplexer (one gate level after the 3.5 ns input delay).
Delays count from the mean clock arrival at the registers. With 3.5 ns of input
delay, a sample or estimate input has 8.70 - 3.5 - 0.26 = 4.9 ns for the route
from its pin to its flop, and a result output has 4.5 ns after the 3.9 ns
output delay. The register port has 20 - 9 - 0.6 = 10.4 ns each way.

Macro clock and hold
--------------------

The macro inputs need about 0.85 ns (address) to 1.15 ns (data) of hold at the
slow corner and about 0.4 ns at the fast corner. We clock the macros about
0.5 ns ahead of the register tree. After the 5% derates on the unshared clock
paths that offset is worth about 0.3 ns at the slow corner and 0.15 ns at the
fast one, so each macro input still gets about 0.5 ns of delay cells, sized per
pin at both corners. The flow reports the derated offset at each macro.

The same offset helps the read path. At the slow corner, A_DOUT of a 512-word
macro arrives 6.6 x 1.05 = 6.9 ns after the macro's clock. With 0.26 ns of
uncertainty and about 0.1 ns of setup, 1.4 ns are left, and 1.7 ns with the
offset, for the wire to the wrapper's register. That register is placed at
the pin edge for this reason.

The fast corner pairs the cells' 1.32 V, -40 C library with the macros'
1.32 V, -55 C library, which is the nearest that the kit provides.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells, plan estimate
   * - Replica lane with its staging, each
     - 2,000
   * - Correlator lane, each
     - 3,800 to 4,900
   * - Weak-channel staging
     - 3,500
   * - Combiner and canceller
     - 1,800
   * - Links, result queue, registers, handshake, control, SRAM wrappers
     - 3,500
   * - Total at six lanes
     - 32,200 to 35,500

The kit has no full or half adder cell, so arithmetic may come out larger.
REPLICA_LANES is set after the first synthesis, within the 4 to 8 that the
specification accepts, to come nearest to 31,000 cells. The sign-off limit on
cells is 62,000. The first synthesis counted 2,270 cells in each replica lane,
4,700 to 4,800 in each correlator lane and 5,900 in the estimate receiver, so
the total at six lanes was 40,621 and four lanes were chosen. Synthesis
reports 36,064 cells for the frozen RTL, 9,322 of them registers (run 04 in
runs/), and the same after the change of run 06. That count includes the six
SRAM macros. Sign-off's size check counts only standard cells and gives 36,058
for the same netlist (runs 10 and 14), which is the figure in the README. The
six-lane configuration synthesizes to 41,322 cells by synthesis's count, 10,492
of them registers (run 12), and 41,316 by sign-off's (run 13).


Verification and sign-off
=========================

This specification and the Python reference model in model/ come before the
RTL. The model is bit exact for residuals and accumulations and writes the
vectors in tests/cases/ that the testbench reads. The self-checking testbench
was written from this specification and the model, separately from the RTL,
and takes every expected value from the model's vectors. It checks the result
link and the residual window against the model, and never looks inside the
unit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - +test=workload
     - Blocks back to back with four strong and 12 weak channels. Prints
       FIGURE block_interval (the largest interval between the first accepted
       samples of consecutive blocks in steady state) and gives the activity
       for power.
   * - +test=stalls
     - Random stalls on every link, and acc_ready held low across several
       passes.
   * - +test=lanes
     - Sets with N, N-1 and 0 strong records for N lanes, and N+2 strong
       records of which those beyond REPLICA_LANES are dropped. ``make
       bench-lanes`` runs it again on copies of the RTL built for 6 and 8
       lanes.
   * - +test=codes
     - Code loads and readback through the register port, SEQUENCE, lengths,
       clamps, word boundaries and the code wrap.
   * - +test=saturation
     - Weight extremes, saturation of C, R and m, extreme raw values.
   * - +test=window
     - Residual readout under HOLD, WINDOW_BLOCK, the stall at the held
       buffer.
   * - +test=sets
     - Sets sent far ahead of their blocks and late, and sets without records.
   * - +test=reset_clk, +test=reset_cfg, +test=reset_both
     - Each reset alone and both together, at 120 ns, in mid-traffic and in
       each cycle of a register access, from a random start state, then an
       access in the first cycle after the reset.
   * - +test=random
     - Random records and samples over several blocks.

The testbench runs on the RTL and on the routed netlist. Further project
scripts run a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the loop report
and the gate-level latency measurement.

Sign-off is the ``signoff`` command with signoff/pic.toml and its locked
limits in signoff/pic.limits.toml, in modes func and shift at the slow,
typical and fast corners. pic6 has signoff/pic6.toml with its own locked
limits, and pic6_eco1 signoff/pic6_eco1.toml, which includes pic6's locked
limits and adds the frozen table and the ECO's goals. CI runs the lock, design and bench checks, the flow
through global placement with the floorplan check (flow/check_floorplan), the
equivalence checker on the last netlist of that flow and the early sign-off
check. ``make signoff`` rebuilds the block from a clean checkout to GDS and
runs the full sign-off and the project's own scripts. What has been run, and
the figures it gave, is recorded in runs/.


RTL freeze
==========

The RTL is frozen at commit 47a8843 (REPLICA_LANES 4), after the first whole
sign-off of the routed block. The synthesized standard-cell area at freeze is
725,511 um2, and with the 558,622 um2 of macros and the 54% starting
utilization it gives the die outline of 1,407.15 x 1,829.295 um given under
Outline. From here on an RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/.

Two changes have been made since. Commit eda8752 moved the code-window logic
that the replica and correlator lanes held twice into pic_code_window, because
the duplicate-code report showed the two copies. It keeps every register,
clock and reset, and the equivalence checker proved the synthesized netlist of
the new RTL equal to the frozen RTL (run 06 in runs/). For the six-lane
configuration, pic.sv then took the default of REPLICA_LANES from the define
PIC_REPLICA_LANES, which is 4 when unset. The four-lane netlist that synthesis
writes from it is identical, byte for byte, to the one before the change, and
so is the routed layout (run 12 in runs/).


pic6 ECO 1
==========

At six lanes the weighted replica sum can pass the combiner's 10-bit range
when strong satellites add up in phase, and the clamped samples are then only
partly cancelled. The firmware needs to see that, so pic6 ECO 1 adds the
sticky flag STATUS.SATURATED (bit 4, doc/interface.rst). pic6 release 1.1 is
signed off, so the change is made as a late change to a handed-off block: the
RTL, scripts and layout of release 1.1 stay as they are, and the ECO is a
script on pic6's routed database. pic does not take it, because four lanes
cannot clamp.

Sources and build
-----------------

The RTL, model, case and testbench changes are the patches in eco/pic6_eco1/,
which ``make CONFIG=pic6_eco1`` applies in name order to a copy of rtl/, model/,
tests/ and tb/ under build/pic6_eco1/source/. The RTL patch adds a flop
``clamped`` beside the combiner's last stage, qualifies it in the canceller
with the selected sample (``saturation``), and adds bit 4 to STATUS in
pic_regs with the other bits' set and clear rules. The copy is synthesized
like any configuration, and that netlist is what sign-off's equivalence check
holds the ECO's layout to. The layout stage is eco/pic6_eco1/layout.tcl,
which starts from build/pic6/layout/final.odb as make rebuilds it from
release 1.1's files.

Netlist change
--------------

``tools/eco_diff.py`` compares release 1.1's synthesis with the patched RTL's.
It takes the registers that only the new netlist has out of it, feeds their
outputs from new inputs, and has the equivalence checker compare the two
netlists register by register. The answer is two new registers,
u_combiner/clamped and u_regs/status[4], and one changed next state, that of
u_regs/read_data[4]. The other 35,344 compare points are proved equal. The
script writes build/pic6_eco1/diff/eco_diff.txt.

The layout script builds that change from kit cells, so that each gate can be
read against the RTL. Synthesis shares the clamp compare with the existing
saturation logic, which cannot be found by name in the routed netlist, so the
ECO builds its own.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Function
     - Gates
     - Cells
   * - Carry of the rounding half into bit 25 (bits 15 to 24 all ones), each
       channel
     - 2 nand4, nand2, nor3
     - 8
   * - Bits 27 to 25 after rounding all equal, each channel
     - 2 xnor2, 2 and2, mux2
     - 10
   * - Clamp in either channel, and its register
     - nand2, scan flop
     - 2
   * - Start of a STATUS access (address 0x003, state IDLE, request and
       configuration side running, no memory access)
     - 2 nor4, 2 nor2, 2 nand4, nor3
     - 7
   * - Read of bit 4, ORed into read_data[4]'s next state
     - nand3b, nand2b
     - 2
   * - Bit 4: set by a selected clamped sample, kept unless cleared, and its
       register
     - nand3, 3 nand2, scan flop
     - 5
   * - Total
     -
     - 34

The read term is ORed in ahead of read_data[4]'s data pin. Its old next state
is 0 whenever a STATUS read starts, since bit 4 did not exist, so the OR gives
the new function exactly, and read_data[4] keeps its clock gate.

Placement, scan and clock
-------------------------

Every start cell is locked. Each new cell aims at the mean place of the cells
on its nets and takes the nearest run of filler sites over which no routed
Metal1 or Metal2 wire comes within 0.6 um of its pins, so that no start wire
has to move for it. The fillers that no new cell covers are put back with
their names and places, and the rest of each gap gets new fillers.

Each new register is a scan flop. Neither is behind a clock gate in the
patched synthesis, so its clock is the nearest leaf of clk's own tree that has
fewer than eight sinks, and its reset and scan enable come from nearby nets
that serve its unit's registers, with the same fanout bound. It joins the nearest chain of its clock ahead of a
flop whose scan input comes straight from another flop, so that no
synchronizer pair is split and no chain's end moves. Two chains grow by one
flop each.

Routing
-------

The router's incremental mode takes the new and changed nets. The three start
nets that lost a pin (read_data[4]'s old next state and the two chain nets)
are routed anew, and the start nets that only gained pins keep their wires,
which are extended. Every other routed net is held during detailed routing:
its wires are handed to the router as fixed special wiring and its
non-default rule is taken off, and both are given back afterwards. The router
then routes round the start wiring instead of moving it aside. Where a new
branch still breaks a rule, the script releases the held net in its way, or
failing that routes the offending start net anew, and routes again. It allows
at most one release for each of the 55 start nets that gained a pin and stops
otherwise.

Counts
------

The counts below are sign-off's goals for pic6_eco1 (signoff/pic6_eco1.toml).
Sign-off's frozen check leaves fillers out of its cell counts.

* Cells moved: 0, since every start cell is locked.
* Cells added: the 34 cells above.
* Cells removed: 0. Only fillers are taken out, each of which has at least
  one site under a new cell. The new cells cover 121.92 um, or 254 sites of
  0.48 um, so at most 254 fillers go, and less than eight sites are left at
  each end of a new cell, which take at most three new fillers (4, 2 and 1
  sites). The layout stage lists the fillers that it takes out and adds in
  build/pic6_eco1/layout/eco_change.txt.
* Nets routed again: the 34 nets that the new cells drive, and the 55 start
  nets that gain or lose a pin. These are the 26 scaled-sum bits 15 to 27,
  the 12 held address bits, held_we and held_wdata[4], the two state bits,
  the request and reset synchronizer outputs, memory_busy and select_valid,
  read_data[4]'s old next state, and for each new flop its clock leaf, reset,
  scan enable and chain net. That makes 89. On top of these come the held
  nets that the script releases, at most one for each of the 55 start nets
  that gained a pin, and the held nets with a non-default rule (49 clock
  nets) where a new wire passes closer than the rule's spacing, whose segment
  there the router's last pass marks as tapered without moving it. The goal
  is therefore 89 + 55 + 49 = 193.

The repair round after routing aims at sign-off's bars (setup at the flow's
margin, hold at 0 ns) rather than the flow's hold margin of 0.1 ns, and is
expected to add nothing: the new functional paths have nanoseconds of slack,
and the new scan hops about 0.1 ns of hold. A repair for the flow's margin
would also rework tie cells of the macros, which the ECO leaves alone.
Anything that the round added would show in the goals above.

No cell of either configuration is a spare, so the ECO needs new base layers.
doc/integration.rst says what a metal-only change would need.


Speed grade pic140
==================

pic140 is pic, with four replica lanes, closed at 140 MHz: clk has a period
of 7.1429 ns and 0.2143 ns of setup uncertainty, and every other target is
pic's (signoff/pic140.limits.toml). Every setup slack of pic loses 1.506 ns at
the new clock. The configuration is designs/pic140.json, signoff/pic140.toml
and build/pic140/. The compute clock's period reaches the constraints from the
configuration as PIC_CLK_PERIOD, set by the Makefile from the design file and
by each sign-off mode, and constraints/func.sdc derives the setup uncertainty
(3%) and the handshake bound (one clk period) from it. Port budgets stay in
nanoseconds.

The files of rtl/ are pic's and stay byte-identical, because pic6 ECO 1's
patch applies to them by context. The grade's changes are variant files in
variants/pic140/ with the module names of the files they replace, and only
designs/pic140.json names them.

Timing budget
-------------

The budget was taken before any RTL change (run 17 in runs/). Three timings
of pic's RTL are set against the grade's clock: pic's run 10 layout timed by
sign-off at 7.1429 ns, the synthesized netlists for 115 and 140 MHz timed at
7.1429 ns with ideal clocks and no wires, and a trial layout of pic's RTL
synthesized for 140 MHz on pic's outline, timed by sign-off. The slack is the
worst endpoint of each class at the slow corner, with the count of endpoints
below zero.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 13 35

   * - Class
     - Run 10 layout at 140 MHz
     - Synthesis, 115 to 140 MHz (no wires)
     - Trial layout, pic's RTL
     - Planned fix
   * - NCO phase loops
     - -0.475 ns, 88
     - +0.500 to +1.395 ns
     - +0.031 ns
     - prefix adders in both NCOs, the code NCO's wrap and select kept in the
       cycle
   * - Accumulate-and-dump
     - -0.258 ns, 8
     - +0.942 to +1.728 ns
     - +0.548 ns
     - accumulate in blocks with looked-ahead carries, in the cycle
   * - SRAM read data
     - +0.193 ns, 0
     - -0.016 ns (no clock lead)
     - +0.241 ns
     - none in RTL: read data stays registered at the macro pins, and the
       macro clock lead is planned (below)
   * - SRAM inputs
     - +4.090 ns, 0
     - +6.184 ns
     - +4.628 ns
     - none
   * - Pipelined arithmetic
     - -0.168 ns, 4
     - +0.662 to +1.777 ns
     - +0.409 ns
     - none: synthesis for 140 MHz recovers it
   * - Control and sequencing
     - -0.143 ns, 5
     - +1.596 to +2.438 ns
     - +0.156 ns
     - a prefix adder for the code NCO's load-time difference, whose path
       from the sequencer's weak_pass registers is the worst here
   * - Link and test ports
     - +1.004 ns, 0
     - +2.705 ns
     - +1.111 ns
     - none: every port stays registered at its pin
   * - Handshake crossing
     - +2.160 ns, 0
     - +5.320 to +5.742 ns
     - +2.565 ns
     - none: the bound follows the clk period

Synthesis at the new clock recovers most of it. For 140 MHz it builds the 14
32-bit and seven 34-bit NCO sums for speed, where at 115 MHz it built them
small, and it restructures the combiner and the sequencing logic, so that the
trial layout of pic's own RTL already met 140 MHz at sign-off's timing, by
+0.031 ns on a correlator lane's code NCO. That margin is too thin to carry
through the tree and the repair rounds, and the single-cycle loops are exactly
where a faster adder costs least, so the variants below are the plan. The
pipelined classes, the ports and the crossing need nothing.

The variants and their figures are below. The expected slack is the class's
worst at sign-off's timing of the first trial layout with the variants, and
the area is synthesis's, against pic's RTL synthesized for 140 MHz (units.tsv
of runs 17 and 18).

.. list-table::
   :header-rows: 1
   :widths: 22 42 16 20

   * - Variant
     - Change
     - Expected slack
     - Cell area
   * - pic_carrier_nco
     - 32-bit phase add as a Brent-Kung prefix adder (nine carry levels)
     - NCO loops +0.6 to +1.1 ns
     - with pic_code_nco, -90 to -600 um2 a replica lane against synthesis's
       own fast sums
   * - pic_code_nco
     - one Brent-Kung adder for the 21 low bits that the stepped and wrapped
       sums share, two blocks with a looked-ahead carry above them for each
       sum, the select on the wrapped sum's sign, and a prefix adder for the
       load-time difference rate - length
     - as above; the load-time difference +0.5 ns
     - see above
   * - pic_correlator_lane
     - each 24-bit accumulate in blocks of bits 0 to 6, 7 to 13, 14 to 18 and
       19 to 23 with looked-ahead carries into bits 14 and 19
     - accumulators +1.3 to +1.5 ns
     - +760 to +990 um2 a correlator lane with its two NCOs, about 150 um2 an
       accumulator

Synthesis folds a written-out prefix tree back into a carry chain wherever its
own estimate shows slack, and that estimate is looser than the layout, so each
prefix node's generate term is kept by attribute, up to the last carry that a
sum reads. The first variants kept every term, including pass-through and
unused ones, which left 61 cells driving nothing and 6,171 um2 more area.
Each variant keeps pic's registers, names and cycle behaviour, and ``make
CONFIG=pic140 equiv-variants`` proves it equal to pic's module register by
register. No variant changes cycle behaviour, so none rests on the testbench
alone. The raw-to-residual latency stays at 10 cycles, and no stage was added.

SRAM clock and read data
------------------------

The kit's Liberty views give these figures (runs/17-sram-liberty.txt, least
and largest table entries over rise and fall):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Figure, ns
     - 512 words, slow
     - 256 words, slow
     - 512 words, fast
     - 256 words, fast
   * - Clock to A_DOUT
     - 6.272 to 6.725
     - 5.016 to 5.435
     - 2.303 to 2.477
     - 1.841 to 2.002
   * - Setup of A_ADDR
     - -1.268 to -0.073
     - -1.268 to -0.073
     - -0.538 to 0.115
     - -0.538 to 0.115
   * - Hold of A_ADDR
     - 0.173 to 1.380
     - 0.173 to 1.380
     - -0.011 to 0.642
     - -0.011 to 0.642
   * - Hold of A_DIN
     - 0.326 to 1.218
     - 0.326 to 1.076
     - 0.041 to 0.479
     - 0.041 to 0.427

The read path of a 512-word macro binds. Its clock-to-data at the smallest
load and slew, 6.38 ns rising and 6.27 ns falling for 512 x 32 bits and 6.42 ns
rising for 512 x 64, is 6.74 ns with the 5% late derate, and the
read register's scan flop needs 0.335 ns of setup at the slow corner, against
7.1429 - 0.2143 = 6.93 ns. With no clock lead the read misses by about 0.17 ns
at placement, and at the Liberty's largest clock-to-data entry (7.06 ns
derated) it needs 0.46 ns of lead after the derates, so the lead is part of
the clock plan. pic's lead of 0.5 ns on the register mean came to only 0.37 ns
after the derates on u_code_rep's earliest read register in the first trial
layout (row F2 of doc/design_review.rst). pic140's planned lead is therefore
set after the derates: flow/cts.tcl hangs each macro's clock pin on the tree,
before the tree is repaired and timed, at the first point up the tree that
clocks it at least 0.6 ns ahead of its earliest read register at the slow
corner, with the early derate on the register's unshared clock path and the
late one on the macro's, and stops if none does (flow/pic140.tcl). That leaves
the read about 0.15 ns over the worst Liberty entry. A larger lead takes only
from the macro inputs' setup, which has more than 4 ns, and helps their hold.
The tree's steps are coarse, so the leads come out between 0.6 and 0.95 ns
after the derates, and repair of the clock nets may move them by a few
picoseconds; the clock-tree check reports them as built, apart from the
register skew, with the setup and hold margin of every memory input at both
corners (runs/18-clock-tree.txt).

The read registers stay in the SRAM wrappers, and flow/pic140.tcl has the
placement lock each one, before the first global placement, in the rows
outside its macro's 20 um pin halo nearest its A_DOUT pin. In pic the
256-word macros' read registers were placed by timing alone and stood up to
421 um from their pins, with 54 fF on a read net that repair may not buffer.

Area and outline
----------------

pic's core and macros leave 716,100 to 739,941 um2 of standard cells inside
the 54% band (plus or minus 0.5%) at the floorplan. pic has 725,511. Synthesis
of pic's RTL for 140 MHz gives 731,624 um2 at the floorplan (54.15%), and with
the three variants 732,887 um2 (54.20%), so pic140 keeps pic's outline,
1,407.15 x 1,829.295 um, with 7,054 um2 to spare. It keeps pic's band split
too (flow/pic140.tcl), so the macro rows and the pins, which follow the
bands, are pic's. The flow takes pic's outline from the Makefile (PIC_DIE) and
stops at the floorplan when the cells fall outside the band, so any later
growth moves pic140 to an outline of its own at 54%, with pic's pin order, as
pic6 did. The band counts the cells that enter the floorplan. Scan flops, the
tree, repair buffers and hold buffers come later in every configuration, and
their area is recorded against pic's at sign-off (README).

Synthesis counts 37,010 cells for pic140 including the six macros, and
sign-off 37,004 standard cells (run 18), against pic's 36,064 and 36,058.

pic140's RTL is frozen at commit fd66f12, the last change to its variant
files. Its die-area goal, pic's outline at most 2,574,100 um2, stands in the
locked signoff/pic140.limits.toml, which took it at the grade's RTL freeze;
signoff/pic140.toml no longer repeats it.

Revision B with spare cells
===========================

No earlier configuration carries spare cells, so every change after tape-out
needed new base layers: pic6 ECO 1 added 34 cells. picb is pic's next full
layout with spare-cell clusters designed into it. It has pic's RTL,
constraints, locked limits, outline, pins and band split, and flow/picb.tcl
adds the clusters to pic's settings. picb_eco1 is the first metal-only ECO on
picb's routed database.

Cluster mix
-----------

The changes this block is likely to need are small: a counter that saturates
or gains an enable, a compare against a constant, a gated enable, a select
between two sources. Those map onto wide NAND and NOR gates for compares, two-
input gates and AOI for enables, a MUX2 and XOR for selects and counter bits,
an inverter, a strong buffer for a long new net, and a scan flop for a new
state bit. Each cluster has its own tie-low and tie-high cell, and each tie
cell drives at most eight inputs, since the library's default fanout limit is
eight and sign-off holds every net to it. A cluster must also fit between two
TopMetal1 straps (37.8 um apart, alternating VDD and VSS) because its tie
trunks run on the rails, where the straps' via stacks stand. These two limits
split the mix into three kinds, which always stand together:

=====  ==========================================================  ======  =======
Kind   Cells besides the two tie cells                             Inputs  um2
=====  ==========================================================  ======  =======
A      NAND4, NAND4, NOR4, INV, scan flop with reset                14      116.1
B      NAND2, NOR2, AND2, OR2, scan flop with reset                 9       110.7
C      AOI21, MUX2, XOR2, BUF (drive 8)                              9       79.8
=====  ==========================================================  ======  =======

A site holds one cluster of each kind in rows two apart. The kinds and sites
are listed in flow/spare_clusters.txt, which the flow and the project's spare
check both read.

Count, area and the band
------------------------

pic's core is 1,346.88 x 1,769.04 um (2,382,685 um2). With pic's 725,511 um2
of cells and 558,622 um2 of macros it starts at 53.89%, and its band ends at
54.5%, which leaves 14,430 um2. The spares get at most 12,000 um2 (54.40%).
34 sites of 306.6 um2 take 10,426 um2, 680 cells in 102 clusters, and picb
starts at 54.33% (run 23):

==================  ========  ==================  ======
Cell                Count     Cell                Count
==================  ========  ==================  ======
NAND4               68        OR2                 34
NOR4                34        AOI21               34
INV                 34        MUX2                34
NAND2               34        XOR2                34
NOR2                34        BUF (drive 8)       34
AND2                34        scan flop           68
tie-low, tie-high   102 each
==================  ========  ==================  ======

Sites
-----

26 sites form a grid of about 260 by 240 um over the standard-cell area: two
rows of five in each band, and two sites each in the logic column between the
bands, south of band 1 and north of band 2. Eight more stand at the control
units, where changes are likeliest, at the units' centres in pic's release
placement: u_regs, u_block_ctrl, u_corr_seq, u_result_out and u_reg_port
once each, and u_estimate_in, which spreads over 500 um, three times. The
floorplan moves each cluster to the nearest free row with whole sites clear of
the straps, macros and keep-outs, and with no other cluster's trunk on its
rails. spares_floorplan.txt in the layout folder lists where each one went.

Tie wiring
----------

Each cluster's tie-low trunk is a Metal2 wire over the rail along the south
edge of its row, and the tie-high trunk runs over the north rail, so that no
trunk covers a pin. Every tied input and each tie cell's output has a Via1 on
its pin and a Metal2 stub straight to one trunk, the nearer one where the cap
of eight allows. Every input is therefore a leaf of its tie net, and an ECO
that uses a spare removes that input's via and stub while the other inputs
stay tied. The flow draws the wiring itself after the power grid and holds it
as special wiring through placement, the tree and routing, so that neither the
repair steps nor the router touch it, and makes it ordinary routed wiring of
the same shapes before fill (flow/spares.tcl). The placement check counts the
tie vias on the spares' pins as shapes on a blocked layer; that fault alone,
on spare cells only, is let through (flow/checks.tcl).

Gates and tie cells are dont_touch, so that repair neither uses nor removes
them. The flops are left free, since the tree builder must reach them. Each
spare flop's clock pin is on its domain's clock port net before the tree is
built (cfg_clk at u_reg_port's site, clk elsewhere), its reset pin on the
root that the domain's register resets trace back to through the synthesis
buffers (the reset synchronizer's output), its test enable on scan_en and its
data input on a tie net. Registers without a reset have their reset pin on a
tie-high net, and are not counted in finding the root. The flops are scan flops when the
chains are stitched, so they join the chains in location order and the chains
stay even: seven clk chains of 1,322 or 1,323 and a cfg_clk chain of 135
(pic: 1,312 to 1,313 and 133). An ECO that uses a flop connects only D and Q.

The clusters are created before the floorplan sums the cell area, so they
count in the starting utilization, and are placed and locked before the first
global placement. flow/picb.tcl keeps pic's band split, and the floorplan
stops if the cells leave the 54% band.

ECO masks
---------

A metal-only ECO on picb changes Metal1 to Metal3, Via1 and Via2 only.
Metal4, Metal5, TopMetal1 and their vias hold the power grid and the long
routes, and sign-off's frozen check holds them. The router cannot be kept to
three layers on a routed database (lowering its top layer stops at the old
guides), and a net that it reroutes may leave them, so an ECO routes its new
branches in a scratch session of their own. There every start wire near the
change is an obstruction, a branch of a start net joins that net on its
nearest Metal2 or Metal3 wire, and the branches are routed on Metal2 and
Metal3 with Via1 onto the pins. The result is spliced into the patched layout.
A pin that a net loses is cut at its Via1 and the Metal1 over it, and the
Metal2 of its access that then leads nowhere goes with it. No start net with a
shape above Metal3 is released or rerouted.

picb ECO 1
==========

DROPPED (register 0x004) saturates at 0xFFFF in picb ECO 1 instead of
wrapping. A host that reads it seldom cannot tell a wrapped count from a small
one, but a saturated count shows that at least 65,535 records were dropped.
The RTL, model, register map and testbench change by the patch series in
eco/picb_eco1, which make applies to a copy, and files.synth is the patched
RTL's synthesis, which sign-off's equiv proves the ECO's final netlist equal
to.

The change
----------

pic_estimate_in counts a dropped record only while the count is below 0xFFFF.
In picb's netlist the sixteen count registers sit behind two clock gates that
share one enable (a record is dropped), and their next state is the count plus
one. The ECO keeps the next state and ANDs the enable with the inverse of an
all-ones detect, so the registers are not clocked once the count reaches
0xFFFF:

==================  ============  ================================================
Gate                Spare type    Inputs
==================  ============  ================================================
ones_0 to ones_3    NAND4         dropped[4k+3:4k], k = 0 to 3
all_ones            NOR4          ones_0 to ones_3
any_zero            INV           all_ones
drop                BUF           the old enable
enable              AND2          drop, any_zero; drives both GATE pins
==================  ============  ================================================

The buffer is there for the antenna rule. The old enable reaches the clock
gates over long Metal4 and Metal5 routes, which the two GATE inputs shared;
on the AND2's input alone their area gave a ratio of 210 against the rule's
200 in a trial. The buffer's input gate is 3.8 times the AND2's, and the
antenna check of run 24 passes.

eco/picb_eco1/layout.tcl finds the count registers by their RTL names and the
clock gates back through the tree, binds each gate to the nearest free spare
of its type, in the order of the table (the buffer after the AND2, near it),
and moves the connections.
eco/picb_eco1/route.tcl routes the branches in a scratch session and
eco/picb_eco1/splice.py joins them to the patched layout; it also closes the
small gaps, under the spacing rule, that a branch leaves beside its own net's
metal, which the scratch session showed the router only as the branch's pin.
eco/picb_eco1/final.tcl reads the result back, checks it with the router's
rule check and writes the final database.

Goals
-----

No cell is added, removed, moved or resized. The nets that change are the
sixteen count nets, each with a new branch to a NAND4; the old enable, which
loses the two GATE pins and gains a branch to the buffer; the eight new nets
of the table; and the tie nets that lose a used spare's inputs, at most two
for each of the at most eight clusters the gates come from.
signoff/picb_eco1.toml holds nets_rerouted to 16 + 1 + 8 + 16 = 41, and its
[frozen] table holds base_layers, placement, clock_tree, ports, pins,
pin_order and outline, and every layer from Via3 up.

Where a cut pin was a point that a start net's route passed through, the
route beyond it is left floating: the old enable keeps its Metal4 and Metal5
routes to the two clock gates as metal that reaches no pin. route.tcl traces
each start net from its driver through the shapes that the cuts leave and
joins a branch only to those.

Revision C, low power
=====================

picc is the next base-layer revision after picb. It keeps pic's limits at
115 MHz, pic's outline, pins and band split, picb's spare clusters, flow and
checks, and carries picb ECO 1's function (DROPPED saturates at 0xFFFF). Its
own change is power: at most 30.0 mW on the workload, measured as pic's is
(the locked bench's workload run on the final netlist, functional mode,
typical corner, whole run, extracted parasitics), against picb's 37.4 mW.
signoff/picc.limits.toml holds that measurement and the goal.

Where the power goes
--------------------

Run 27 breaks picb's 37.4 mW down by group and by unit from sign-off's
per-instance table: 13.9 mW in the clock network (2,657 buf_4 alone draw
7.3 mW), 19.3 mW in the registers, 3.7 mW in logic, 0.5 mW in the macros.
Three things stand out. The replica lanes' gates open for the whole block
(0.766 of the workload run) while a sample passes in 0.178 of it. The
combiner and most of the canceller have no gate at all. The estimate
receiver's 329 inferred gates open in under 0.3% of the cycles, but they are
leaves of the free-running tree, so the tree that feeds their clock pins draws
2.95 mW for nothing.

Levers
------

The levers and their expected savings (run 27) are:

==================================================  ============
Lever                                               Expected mW
==================================================  ============
1. Gating by sample valid                           5.27
2. Held banks behind gates                          0.97
3. Gates at the root of their subtrees              2.08
4. A tree built for power                           about 1.0
Sum                                                 about 9.3
==================================================  ============

Gating by sample valid. A stage's registers take a clock edge only in the
cycle in which a sample enters the stage. The enables follow the canceller's
advance down the pipeline through valid flops on the free-running tree, so
the pipeline still fills and drains and the latency (10 cycles) and the block
interval do not change. A replica lane's NCOs advance on ``load | (active &
advance)``, its four stages on ``active & advance`` and that signal delayed
by 1, 2 and 3 cycles. The combiner's five stages take advance delayed by 4 to
8 cycles, which is where the lanes' replicas of a sample arrive. The
canceller's select, subtract and saturate stages take the valid of the
sample they capture (``word_first | word_more``, ``select_valid``,
``diff_valid``), the even pair and the packed word the even and odd halves of
``sat_valid``. A code window's word registers take a word on its return and
on a shift (``load | shift | accept``), not on the lane's advance, because
the first two words of a block return before the lane advances.

Held banks behind gates. The estimate receiver's two band data registers
(64 bits each) took the beat in every cycle and are now clocked only for a
strong or weak band write. The residual buffers' address flops in the
canceller are clocked only for that buffer's next access, and their data
flops only for its next write. The correlator lanes share the code window,
so their window words sit behind the same word gate below the lane's gate.

Gates at the root of their subtrees. One gate in the estimate receiver opens
for any staging write and feeds the staging banks, whose own inferred field
gates now sit below it, and another opens on a push and feeds the queue. The
tree below a closed root gate is still. In layout the tree builder grows each
gated clock's subtree from its gate, and the gate is placed among its
registers by the placer.

A tree built for power. IHP's fanout limit of 8 binds the clock nets, so
clusters stay at 8 sinks. The tree takes smaller buffers where the load
allows and fewer levels, within the clock slew limit and a skew that hold and
the macro clock leads can take (flow/picc.tcl).

Left out on purpose: the correlator lanes run in 97% of a block, so sample
gating would close them for about 2% of their cycles. The memories' enables
are already registered reads and writes, and operand isolation saves nothing
that the measurement counts, since idle operands are held and glitches are not
counted.

Gates
-----

Every gate is an instance of pic_clock_gate (sg13g2_slgcp_1) with its test
enable on scan_en. Each enable is a register output or logic of register
outputs, computed in the cycle before the edge that it passes, so a
latch-based gate sees it settled ahead of the clock's rising edge; sign-off
times it as a clock-gating check, and run 28 gives the least margins. In
shift mode scan_en opens every gate, so every register behind a gate stays on
its domain's chain and shifts at every edge.

============================================  ===============================  =================================
Gate                                          Enable                           Registers
============================================  ===============================  =================================
``gen_lane[i].u_lane.u_gate_nco``             ``load | active & advance``      NCO phases, rates, constants
``gen_lane[i].u_lane.u_window.u_gate_words``  ``load | shift | accept``        window words and index
``gen_lane[i].u_lane.u_gate_stage1``          ``active & advance`` (step 0)    sine, cosine, chip
``gen_lane[i].u_lane.u_gate_stage2`` to 4     step 0 delayed by 1 to 3         chip applied, products, replica
``u_combiner.u_gate_stage1`` to 5             advance delayed by 4 to 8        pairs, quads, sum, product, round
``u_canceller.u_gate_select``                 ``word_first | word_more``       raw sample select
``u_canceller.u_gate_diff``                   ``select_valid``                 difference and index
``u_canceller.u_gate_sat``                    ``diff_valid``                   saturated pair and index
``u_canceller.u_gate_pair``                   ``sat_valid & !sat_index[0]``    even pair
``u_canceller.u_gate_pack``                   ``sat_valid & sat_index[0]``     packed word and address
``u_canceller.u_gate_memory0``, 1             the buffer's next write or read  address input flops
``u_canceller.u_gate_data0``, 1               the buffer's next write          data input flops
``u_estimate_in.u_gate_queue``                ``push``                         four queue entries
``u_estimate_in.u_gate_band1``, 2             a strong or weak band write      band data registers
``u_estimate_in.u_gate_staging``              any staging write enable         staging banks (field gates)
``gen_corr[j].u_corr.u_clock_gate``           as in pic                        correlator lane
``gen_corr[j].u_corr.u_window.u_gate_words``  ``load | shift | accept``        the lane's window words
============================================  ===============================  =================================

A gate that never closes costs only power, and no function test sees it. The
gate monitor (checks/gate_monitor) counts each gate's open cycles in each
block of the workload run and fails when one opens more often than its planned
count, which checks/gate_counts.txt derives from the pipeline. A replica lane's
stage gates need its 1,024 steps. The NCO gate needs those plus the load, the
word gate the load, the two returns of the preloaded words and one shift and
one return for each code word that the phase crosses.

Proofs
------

picc's sources are picb ECO 1's patched copy (RTL, model, bench and cases,
built by ``make CONFIG=picb_eco1 source``), with the variant files of
variants/picc/ named in designs/picc.json in place of the modules of the same
names; rtl/ does not change. The variant of pic_estimate_in carries ECO 1's
saturation.

================================  ===================================================
Variant                           How it is covered
================================  ===================================================
pic_code_window                   equivalence with the copy's module (equiv-variants)
pic_replica_lane                  bench: stage registers now hold between samples
pic_combiner                      bench: stage registers now hold between samples
pic_canceller                     bench: stage, address and data registers hold
pic_estimate_in                   bench: band registers hold between writes
pic                               bench: wiring of the gates' enables and scan_en
pic_correlator_lane               bench: its proof is left undecided (see below)
================================  ===================================================

The code window keeps every register's next state: its words change only on a
load, a shift or a return, which is when its gate opens. ``make CONFIG=picc
equiv-variants`` proves it equal to the copy's module, register by register,
with scan_en held low and both the free-running and the lane clock named, and
``equiv-variants-fault`` shows the proof failing on a copy whose gate misses
the returns. The replica lane's old gate opened on ``active | load``, so a
return to a lane that is neither enabled nor loading would be taken by the
variant and not by picb; the window's assertion that a word is accepted only
by an active or loading lane holds in every bench run. The other variants let
registers hold where they used to load a value that nothing read, so they are
not equivalent to the copy's modules and the bench covers them: the locked
bench's twelve runs with picb ECO 1's dropped run in the place of random seed
2, on the RTL and on both netlists in sign-off. The correlator lane's variant only
connects scan_en to the new code window, so it keeps every register's next
state too, but the equivalence checker does not pair a gate that sits behind
another gate (the window's behind the lane's) and leaves the proof
undecided. It is therefore counted with the bench-covered variants, and the
window inside it is proved on its own.

Area
----

With picb's spares the 54% band (plus or minus 0.5%) leaves picc between
716,114 and 739,941 um2 at the floorplan, against picb's 735,937 um2. The
levers add about 38 gates (30.8 um2 each) and about 20 valid flops, and take
away one gate in each replica lane: about +2,400 um2 by the budget of run
27, inside the band. Run 28 measured +2,538 um2 at the floorplan (738,475
um2, 54.44%): the five gates of the correlator windows and the
residual buffers' data, and synthesis's own variation, came on top, still
1,466 um2 below the band's top. picc keeps pic's outline and pins in any
case. A saving past the lower edge
would be recorded with its starting utilization, and nothing would be added
to fill it.

Derivative picw, landscape slot
===============================

picw is picc laid out for the compact timing receiver, whose floorplan gives
the PIC a landscape slot south of its tracking engine, with the configuration
bus and test controller arriving from the west. picc's sources, synthesis,
constraints and 680 spare cells are kept, and picw's synthesis is picc's
netlist byte for byte. Only the outline, pins, macro rows, bands, power grid,
clock tree and spare sites are picw's own. They live in flow/picw.tcl (the
settings), flow/picw_floorplan.tcl (macro rows, keep-outs, channels, bands),
flow/picw_io.tcl with the pin-order file flow/picw.pins, and
flow/picw_spare_clusters.txt. The shared stages find the macros, pins and
bands by name and take the outline from the settings, so the other seven
configurations build as before.

Outline
-------

The outline comes from the netlist that enters the floorplan, as pic's does.
picc's netlist brings 738,475 um2 of standard cells (spares included) and the
six macros 558,622 um2, so 54% needs a core of 2,402,031 um2. The die is 1.5
times as wide as it is tall, with the core inset by 30 um and set on the
site and row grid (0.48 x 3.78 um). The nearest core to 54% is 332 rows by
3,986 sites:

================================  ======================================
Die                               1,973.55 x 1,315.70 um (2,596,600 um2)
Core                              1,913.28 x 1,254.96 um
Insets west, south, east, north   30.24, 30.24, 30.03, 30.50 um
Starting utilization              54.02% (53.59% without the spares)
================================  ======================================

The die is 3,400 um2 inside the specification's 2,600,000 um2 limit for the
slot.

Macro rows
----------

The six macros (3,236 um of width against 1,913 um of core) take two rows,
in the kit's own orientations. Row S, on the south core edge, holds the code
memories under the lanes that read them. Row T holds the sample and residual
buffers between the middle band and the north band, with its pins facing
south into the middle band, where the canceller and the correlators read
them.

=================  ===  ===========  =========  ======================
Macro              Row  Orientation  Pins face  Lower-left corner, um
=================  ===  ===========  =========  ======================
u_code_rep/u_mem   S    MX           north      30.24, 30.24
u_code_cor/u_mem   S    MX           north      1,158.80, 30.24
u_raw0/u_mem       T    R0           south      100.04, 1,043.28
u_raw1/u_mem       T    R0           south      521.68, 1,043.28
u_res0/u_mem       T    R0           south      1,045.76, 1,043.28
u_res1/u_mem       T    R0           south      1,467.40, 1,043.28
=================  ===  ===========  =========  ======================

The keep-outs are pic's: 20 um on a pin edge and 5 um elsewhere, as hard
placement blockages, with a 0.5 um Metal1 moat round each macro. Each buffer
pair is closed by a 5 um gap that is blocked for placement and for routing
on Metal1 to Metal4. The two code memories stand at the west and east core
edges, which leaves a pocket of 334 um between their keep-outs for the
middle band's cells.

Channels of row T
-----------------

The macros block Metal1 to Metal4, and Metal5 runs east to west, so a net
that crosses row T has only the Metal2 and Metal4 tracks of its open
channels. Both layers have a 0.42 um pitch, and the global router keeps 35%
of Metal2 and 85% of Metal4 after its layer adjustments, so a channel gives
about 2.86 usable north-south tracks a micron. Row T's four macros and two
closed gaps leave 216.2 um between the keep-outs.

The link sides of the three receivers sit in the north band and everything
they feed sits in the middle band, so each link crosses once, in the channel
under its pins (review row W1). From the RTL's interfaces:

* west: the sample write, 32 data bits for both buffers, two 8-bit addresses
  and six enables (54 nets), and the fill handshake (about 6);
* centre: the estimate beat out of the link queue, 64 data bits with its
  valid and the receiver's handshake (about 70), and the canceller's raw
  read address and valid where they reach the buffers' wrappers (about 12);
* east: the result word and its handshake toward the link pins (56 nets);
* in any channel: the clock tree's branches to the north band, the resets,
  scan_en and the scan chains' hops (about 40 in all).

The register port and the register bank sit in the middle band next to the
west pins, and the block controller in the middle band's centre, so the
register port's traffic does not cross row T at all. That is about 240 nets
against about 620 usable tracks. Any channel of 40 um (114 usable tracks)
carries its own share. The first layouts split the 216.2 um 30%, 40% and
30%, and the centre channel's south mouth then held 93 of the 97 gcells that
global routing found over capacity, because the placer had filled the
channels with the combiner's, the canceller's and the estimate receiver's
cells (run 31, layout B). The centre channel therefore takes 45% and the east
channel, which carried the fewest nets, 25%, and soft placement blockages
over the three channels, from row T's pin halo to its north keep-out, keep
them for the nets that cross:

=========  =========  ======================  =============  ======================
Channel    Width, um  Metal2 + Metal4 tracks  Usable tracks  Nets planned
=========  =========  ======================  =============  ======================
west       64.80      308                     185            about 60, and shared
centre     97.44      464                     278            about 82, and shared
east       54.48      259                     156            about 56, and shared
=========  =========  ======================  =============  ======================

The placed layout is measured against this list by
runs/picw/crossings.py, and its congestion map goes into the run record
before detailed routing.

Bands
-----

The middle band runs from row S's pin halo (241.58 um) to row T's pin halo
(1,023.28 um), 781.70 um. The north band runs from row T's keep-out to the
core edge. Band heights come from the synthesized area by unit, as in pic.
The floorplan counts the sample receiver, the result queue and the estimate
receiver's beat register and queue to the north band, 39,207 um2 in all. At the middle band's
density that needs 87,900 um2 of free area, which the channels and the room
above the shorter raw pair already give, so equal density would put row T
about 2 um under the core edge. The north band therefore takes a floor of 12
rows (45.36 um) above row T's keep-out for the 156 link registers and the
wiring along the pins. It starts at 0.205 density against the middle band's
0.446, and the flow reports both bands after placement, the clock tree and
routing (split at row T's south edge).

Where the units sit
-------------------

Placement is free within the bands. The floorplan fixes the macros and pins,
and the units follow them as below. Run 31's placement shows where each one
landed.

==========================================  ===================================
Unit                                        Place
==========================================  ===================================
replica lanes, strong staging               middle band west, over u_code_rep
code reader (replica), combiner             middle band west, by their memory
                                            and by the raw buffers' pins
canceller                                   middle band centre, under row T's
                                            centre channel
weak staging, corr sequencer                middle band centre-east
correlator lanes, code reader (correlator)  middle band east, over u_code_cor
result queue                                middle band east, its link
                                            registers in the north-east
u_regs, u_reg_port, synchronizers           middle band west, beside the west
                                            pins
u_block_ctrl                                middle band centre, between the
                                            lanes and the correlators
sample receiver                             north band west, over the raw pair
estimate receiver's link side               north band centre
==========================================  ===================================

Pins
----

The links are on the north edge, on Metal4 at 3.36 um pitch, in the
tracking engine's order from west to east: samples, estimates, results, each
LSB first with valid and ready after its data. Each link is centred over the
channel that it crosses and kept inside the core's span. The register port,
clocks, resets, test_mode, scan_en and the scan pins are on the west edge on
Metal3, in one run centred on the middle band (scan pins at the south end,
the register port at the north end). Nothing is on the south or east edge.
The pin-order file flow/picw.pins is written by us and is the one source for
the placement, the floorplan check and the hand-off's pic.pins, which must
equal it.

Clock, grid and spares
----------------------

The clock pins enter on the west edge at 525 um, so the tree's root is about
1,900 um from the east end and the farthest sink about 2,650 um of Manhattan
path away, against about 3,000 um in pic. The tree, with its gates at the
roots of their subtrees and a buffer of its own at each macro clock pin,
follows picc's settings. The macro clock leads are planned at 0.5 ns as in
pic.

The grid is pic's on the new outline: Metal1 rails, TopMetal1 straps north
to south at 75.6 um pitch (25 VDD and 26 VSS straps, against 18 each in
pic), and Metal5 straps over each macro. TopMetal1 straps are the block's
supply pins, and the chip's TopMetal2 straps, 200 um apart, cross each of
them at the feed points of signoff/picw_power.toml, generated from the final
DEF. The straps are 1,315 um long against pic's 1,829 um, so IR drop is
expected below pic's.

The 680 spare cells keep picb's 102 clusters and three kinds and are
re-sited by picb's rule: a grid of about 260 x 240 um over the standard-cell
area (21 groups of three in the middle band, 268 um apart east to west and
260 um north to south, four in the north band and one in the pocket between
the code memories) and one group at each control unit
(u_regs, u_block_ctrl, u_corr_seq, u_result_out, the estimate receiver three
times, and u_reg_port on cfg_clk), at their centres in picw's placement.
The spare check reports each type's largest distance beside picb's 308 to
331 um.

Views for test, held to the layout
==================================

A chip that places the PIC as a hard block times it by its Liberty views, in
test as well as in function. Every configuration's hand-off carries the
functional views (test_mode and scan_en at 0) and, from release 1.7, test
views and an early copy of each view. A check of ours times each view in a
chip-level wrapper against the flat block it was written from. No netlist,
layout or limit changes for this, so every final DEF stays as released in
1.6.

Capture
-------

Sign-off's shift mode already times capture's register checks inside the
block. The scan flops are integrated scan cells (sg13g2_sdfrbpq_1) whose D,
SCD and RESET_B checks carry no condition on SCE in the kit's Liberty (only
the cell's power groups and its clock-to-output arcs have one). Holding
scan_en at 1 therefore removes none of them, and test_mode at 1 routes the
resets as in capture. Shift mode times every capture path at 50 ns with the
5% derates at every corner, so we write no timing of our own that would
repeat it without the derates. Sign-off's shift-mode path tables of release
1.7 show it on pic (run 34):

=================================================  ============  ========  ========
Check in shift mode                                From          Slow, ns  Fast, ns
=================================================  ============  ========  ========
setup at u_sample_in/data_q[0] D (link register)   smp_data[0]   +37.552   +38.120
hold at u_sample_in/data_q[0] D                    smp_data[0]   +0.298    +0.063
setup at u_sample_in/data_q[0] SCD (scan path)     data_q[1] Q   +47.567   +48.138
recovery at u_block_ctrl/last_block[4] RESET_B     rst_n         +34.499   +36.796
removal at u_reset_sync/stages[0] RESET_B          rst_n         +0.567    +0.185
removal at u_cfg_reset_sync/stages[0] RESET_B      cfg_rst_n     +0.374    +0.110
=================================================  ============  ========  ========

The clocks stay asynchronous in test. A capture pulses one clock domain at a
time, so every crossing keeps its exceptions, and the integration notes give
this as the test protocol.

Test views
----------

The test views (pic_test_slow.lib and pic_test_fast.lib) are written from the
same final netlist and corner SPEF as the functional ones, each in a session
of one corner with no port drivers, from constraints/test.sdc: test_mode at 1
by case analysis, scan_en free, both clocks at 50 ns, the shift budgets of
10 ns each way, and scan_en, rst_n and cfg_rst_n budgeted against both
clocks. The timing model writer folds every check from one input to one
clock edge into one setup and one hold arc, so recovery and removal appear
as setup and hold. It writes exactly the plan's arcs:

===========================  ================================================================
Port group                    Arcs in the test views
===========================  ================================================================
scan_in[6:0], scan_out[6:0]   setup and hold to clk, clock-to-output from clk
scan_in[7], scan_out[7]       setup and hold to cfg_clk, clock-to-output from cfg_clk
scan_en                       setup and hold to clk and to cfg_clk
rst_n, cfg_rst_n              setup and hold to clk and to cfg_clk (recovery, removal and the
                              other domain's synchronizer: rst_n reaches the first stage of
                              u_reg_port's compute reset synchronizer, cfg_rst_n that of u_regs)
links and register port       as in the functional views
test_mode                     none, since it is static for a whole test
===========================  ================================================================

pic_test.sdc, written beside pic_func.sdc and pic_shift.sdc, gives the chip
this mode's clocks, case value and budgets. check-views holds the test views
and the SDC: every signal port but test_mode has an arc in some view, and
each test-view port is related to exactly the clocks that a trace of pic.v
with test_mode at 1 connects it to.

Early views
-----------

Where the timer writes something other than a chip needs, it is here. The
model holds one clock-to-output table an output, timed on the late paths.
The kit's cells give each input pin a capacitance range, and the timer uses
the range's low end on early paths, so the flat block's early clock-to-output
is faster than the late one. At the slow corner the difference reaches 86 ps
on pic's outputs (48 ps at the fast corner), mostly in the clock tree. A chip
that took the one table for hold would see every output 40 to 86 ps later
than it is, which hides that much of a hold miss at the chip.

Each view therefore has an early copy (pic_slow_min.lib, pic_fast_min.lib,
pic_test_slow_min.lib, pic_test_fast_min.lib) for the chip's min analysis
(read_liberty -min, or a min library in other tools). It is the same model
with each output's cell_rise and cell_fall tables moved earlier by that
output's early-late difference, timed without derates at the mode's load in
the session that writes the view. Its setup and hold constraints are the
view's, which the writer already takes from the early and late paths as they
should be. check-views holds each early view to its view: the same pins, arcs
and constraints, and each clock-to-output table moved by one amount, never
later.

Held to the layout
------------------

checks/views_layout.py times a wrapper (pic_wrap, which instantiates the
block as u_pic and connects every port straight through) twice for each of
the four views (func and test, slow and fast): once with the block flat,
from the final netlist with its port assigns folded in, the corner's SPEF
renamed under u_pic and the kit's cell and macro Liberty, and once with the
view for max and its early copy for min analysis. One wrapper SDC, generated
from the hand-off SDC, is read unchanged by both. Its inputs drive the block
straight, with no driving cell and no transition, as the view session saw
them, and its outputs carry the mode's loads. Its budgets are plain delays
against the clock ports, shifted by the mean register clock arrival of each
clock and corner from the clock-tree check (for example 1.751 ns for clk at
pic's slow corner), so that no pin inside the block is named. Neither timing
has derates, since the views carry none. The two clocks are asynchronous
groups, so every figure is one port's setup or hold on one clock.

For every port, clock and check the two slacks must agree within 10 ps. We
derive the tolerance from what the two timings do differently.

- Inputs: the view's setup and hold are scalars from the same graph timed
  from an ideal port, which the wrapper also drives ideally. Only the
  writer's rounding to 10 fs and its merging of rise and fall remain, and we
  measured at most 0.8 ps.
- Outputs: the writer lumps the port net into the output pin's capacitance
  and tabulates the driver over the load at seven points. The flat run
  drives the net's RC network, whose resistance shields part of the
  capacitance. This is the largest term, and it grows with the port net's
  resistance: 6.5 ps on pic's scan_out[6], whose net from its output buffer
  to the pin has 742 ohm and 0.19 pF, and under 2 ps where the net has under
  220 ohm.
- Early views: each output's early-late difference is taken at the mode's
  load, which the wrapper also applies, so the move is exact at that load.

That is 6.5 ps at most on the release 1.6 and 1.7 layouts, so 10 ps leaves
3.5 ps for table interpolation at other layouts, and it is a fifth of the
50 ps that the fault runs move an arc by. A view beyond the tolerance is a
miss, listed in signoff/pending under its own key and mended in the views
script.

The flat run also times the ports a second time with an sg13g2_buf_2 at
every input, which gives a real driver's cost (in the integration notes by
port group), and a third time as sign-off times: its drivers (buf_8 on the
clocks, buf_2 on the inputs), its 5% derates and the hand-off SDC's
reference pins. In that pass each of sign-off's port figures of the func
mode must come back within the derates' share of its path (5% of the delays
on both sides). The pass comes within 2 ps of sign-off on 971 of pic's 1,012
port figures and within 23 ps on all of them. Over the eight configurations
it is at most 31 ps away (picb ECO 1's est_data[33] hold at the slow corner)
and at most 63% of the share (picw's reg_addr[8]). The rest is in how the
two sessions time a driven port net, which we have not traced further
(doc/weaknesses.rst). pic's least
output figure, scan_out[5] setup at the slow corner, is +2.511 ns at
sign-off, +2.699 ns in the wrapper without drivers and derates, and the
derates' share of that path is 0.267 ns.

The check fails on a test view with scan_en's cfg_clk hold arc moved by
50 ps and on a functional view with smp_data[0]'s setup arc moved by 50 ps,
each at the damaged arc alone. The views exist only after routing, so CI
does not run it; make signoff and make release do.

=======================
PIC integration notes
=======================

The PIC is a flat hard block (``pic``) placed beside the baseband tracking
engine. Its three data links face the engine across the west edge, and the
register port, clocks, resets and test pins leave on the north edge. It runs
on a 115 MHz compute clock and a 50 MHz configuration clock, asynchronous to
each other, and draws its supply from TopMetal1 straps that the chip's
TopMetal2 grid feeds. The ports and registers are specified in PIC ports and
registers.


Hand-off views
==============

``make handoff`` builds the views from the routed database into
build/handoff/. They are build outputs and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - Contents
   * - GDS
     - pic.gds
     - Full layout with the SRAM macros merged in
   * - LEF
     - pic.lef
     - Abstract with signal pins, TopMetal1 supply pins and obstructions on
       Metal1 to Metal5
   * - Netlist
     - pic.v
     - Routed netlist with stitched scan chains
   * - Liberty, slow
     - pic_slow.lib
     - 1.08 V, 125 C
   * - Liberty, fast
     - pic_fast.lib
     - 1.32 V, -40 C for the cells with the macros at 1.32 V, -55 C
   * - SPEF
     - pic_slow.spef, pic_fast.spef
     - Extracted parasitics at each corner, for flat timing of the chip
   * - SDC
     - pic_func.sdc, pic_shift.sdc
     - The block's constraints in each mode
   * - Pin order
     - pic.pins
     - Order of the pins on each edge, as used by the floorplan

The Liberty views hold the block's boundary timing as seen from the routed
layout. Where the chip is timed flat with pic.v and the SPEF, the Liberty views
are not needed.


Pins
====

The west pins run from south to north, and the north pins from west to east,
in the groups below. Within a bus the LSB comes first. The exact positions are
in pic.pins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Order
   * - west
     - smp_data[0] to smp_data[31], smp_valid, smp_ready, then est_data[0] to
       est_data[63], est_valid, est_ready, then acc_data[0] to acc_data[53],
       acc_valid, acc_ready
   * - north
     - reg_req, reg_we, reg_addr[0] to reg_addr[11], reg_wdata[0] to
       reg_wdata[31], reg_ack, reg_rdata[0] to reg_rdata[31], then clk, rst_n,
       cfg_clk, cfg_rst_n, then scan_en, test_mode, scan_in[0] to scan_in[7],
       scan_out[0] to scan_out[7]

The west pins are on Metal3 and the north pins on Metal4. The sample group
lies near the south-west corner, the estimate group in the middle of the edge
and the result group near the north-west corner, and the north pins use the
west part of the north edge. The tracking engine's pins should face them in
the same order so that the links route straight across.


Power
=====

The block has one supply, VDD and VSS. Its supply pins are its TopMetal1
straps, which run north to south across the whole die. The block uses no
TopMetal2, and the chip's TopMetal2 grid runs east to west over it and drops
vias onto every strap that it crosses. That grid must keep 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for more
than 50 um (the kit's rule TM2.bR).

The specification limits the static IR drop to 3% per rail. The block's
analysis feeds each rail only where a TopMetal2 strap of the chip crosses a
TopMetal1 strap of the block, with the chip's straps taken to be at most
200 um apart (signoff/pic_power.toml, written by flow/ir_sources.py). The
TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um, 18 for each rail. The
drop on the chip's grid down to those crossings adds to the block's, so the
chip must budget its own share on top of the block's figure. At 36.4 mW on the
workload the block's own drop is 0.85 mV or 0.070% (run 07 in runs/), which
leaves
nearly all of the 3% to the chip.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - The chip provides
   * - clk
     - 115 MHz (8.6957 ns), driven as from sg13g2_buf_8
   * - cfg_clk
     - 50 MHz (20 ns), asynchronous to clk, driven as from sg13g2_buf_8
   * - rst_n
     - Compute-domain reset, active low, at least 120 ns with both clocks
       running
   * - cfg_rst_n
     - Configuration-domain reset, active low, at least 120 ns with both
       clocks running

Both resets are asserted asynchronously and released inside the block, so the
chip needs no reset synchronizer of its own for them. They may be released in
either order.

rst_n drops smp_ready, est_ready and acc_valid as soon as it is asserted, at
any point of the clk period, and restarts the links at block 0 and set 0. The
tracking engine's link logic should therefore be reset together with rst_n,
or at least hold its link state while rst_n is asserted and restart its sample
and estimate streams at a block boundary afterwards.

After every rst_n, the host must bring the unit up again in this order:

1. Wait for both resets to end.
2. Reload both code memories, each word low half first.
3. Clear STATUS.CODE_LOST and set WEIGHT.
4. Let the tracking engine start the sample and estimate links.

cfg_rst_n alone leaves the compute domain running. Only a register access in
flight is lost, and the host repeats it.


Constraints by mode
===================

The block is built to these figures, and the chip's constraints should match
them at the block's pins. Port delays count from the mean clock arrival at the
block's registers, and minimum delays are 0 ns. Setup uncertainty is 3% of
each period, hold uncertainty 50 ps, and derates are 5% early and late on
cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 30

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver, load
   * - smp_*, est_*, acc_*
     - func
     - 3.5 ns
     - 3.9 ns
     - sg13g2_buf_2, 10 fF
   * - reg_*
     - func
     - 9 ns
     - 9 ns
     - sg13g2_buf_2, 20 fF
   * - rst_n, cfg_rst_n, scan and test pins
     - func
     - 3.5 ns
     - 3.9 ns
     - sg13g2_buf_2, 20 fF
   * - all
     - shift
     - 10 ns
     - 10 ns
     - sg13g2_buf_2, 20 fF

In func mode clk runs at 8.6957 ns and cfg_clk at 20 ns, with scan_en and
test_mode held at 0. The two clocks are asynchronous. Inside the block the
paths between them are bounded to one clk period and their hold checks are
cut. The chip should treat the two clocks as asynchronous in the same way.
ready outputs carry the output delay and acc_ready the input delay, since the
tracking engine's figures are given by direction. rst_n, scan_in[6:0] and
scan_out[6:0] are timed on clk, and cfg_rst_n, scan_in[7] and scan_out[7] on
cfg_clk.

In shift mode both clocks run at 50 ns (20 MHz) with scan_en and test_mode
held at 1. test_mode passes the reset pins straight to the flops, so the chip
must hold rst_n and cfg_rst_n high during shift. Chains 0 to 6 are clocked by
clk and chain 7 by cfg_clk. The chain lengths are set when the chains are
stitched (see runs/).

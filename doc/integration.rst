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

The block comes in two configurations of the same RTL: pic, with four replica
lanes, and pic6, with six. Both have the top ``pic`` with the same ports,
clocks, modes and pin order, so a chip takes either one. pic6_eco1 is pic6
with a functional ECO, and pic140 is pic closed at 140 MHz. picb is pic laid
out again with spare cells for metal-only changes, and picb_eco1 is picb with
the first of them. picc is the low-power revision on pic's outline and pins.
picw is picc laid out for another chip's landscape slot, with its links on
the north edge and its control pins on the west edge, so it does not drop
into pic's slot. This document describes pic, and the last sections give
what differs in the others.


Hand-off views
==============

``make handoff`` builds the views from the final layout into build/handoff/
for pic and build/pic6/handoff/ for pic6, with the same file names. They are
build outputs and are not kept in the repository. ``make signoff``
reads them back together (check-views in checks/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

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
   * - DEF
     - pic.def
     - Placed and routed layout, with the netlist's names
   * - Netlist
     - pic.v
     - Routed netlist with stitched scan chains
   * - SPEF
     - pic_slow.spef, pic_fast.spef
     - Parasitics of the routed layout at each corner
   * - Liberty
     - pic_slow.lib, pic_fast.lib
     - Boundary timing at each corner in the functional mode, written on
       that corner's SPEF
   * - Liberty, test
     - pic_test_slow.lib, pic_test_fast.lib
     - Boundary timing at each corner in test mode (test_mode high, scan_en
       free, both clocks at 50 ns)
   * - Liberty, early
     - pic_slow_min.lib, pic_fast_min.lib, pic_test_slow_min.lib,
       pic_test_fast_min.lib
     - Each view's copy for the chip's min analysis, with the early
       clock-to-output at every output
   * - SDC
     - pic_func.sdc, pic_shift.sdc, pic_test.sdc
     - The block's constraints in each mode
   * - Pin order
     - pic.pins
     - Order of the pins on each edge, as used by the floorplan

The kit's extraction rules are nominal only. Each corner's SPEF is therefore
the nominal extraction with every capacitance scaled, by 1.12 at the slow
corner and by 0.88 at the fast one, while resistance stays nominal. Sign-off
forms the corners' RC the same way, so the SPEF files hold what the block was
signed off on and need no further scaling at the chip. Both Liberty views and
both SPEF files were built on the kit's own standard-cell Liberty release
(libs.ref/sg13g2_stdcell), which synthesis, layout and sign-off all read.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - SRAM macros
     - Wires
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance x 1.12
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance x 0.88

The kit characterizes its SRAM macros at -55 C for the fast corner and its
standard cells at -40 C, so the fast views pair the two as the kit ships
them. The macros are thus timed 15 degrees colder than the logic around them.
The kit has no macro view at -40 C, so the difference cannot be measured
here. Sign-off used the same pairing, and the chip should pair the same files
when it times the block flat.

The two SDC files are written by the timer from constraints/pic.sdc on the
final layout and need none of the project's scripts. Port delays carry a
``-reference_pin``, a register clock pin at the mean register clock arrival,
so that they count from the same point as the port budgets. Port drivers are
left out, since they are the chip's: the session that writes each corner's
Liberty view and the SDC files reads constraints/pic.sdc without its
set_driving_cell lines, and the views check fails an SDC that sets a driver
or an input transition. The timing model counts a driver on a port into every
arc of that port, so views written with the project's drivers (those of
releases 1.0 to 1.2 and of run 19, before commit e2bb60b) gave each
clock-to-output and insertion-delay arc 0.07 to 0.11 ns more at the slow
corner and 0.02 to 0.03 ns more at the fast one, and hold arcs up to 0.36 ns
less at the slow corner, which would hide hold misses at the chip (run 20,
runs/20-views-drivers.rst).


Timing the block at the chip
============================

The block can be timed flat or by its Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Method
     - Reads
     - Leaves out
   * - Flat
     - pic.v with pic_slow.spef or pic_fast.spef, the kit's cell and macro
       Liberty of the corner, and the exceptions of pic_func.sdc or
       pic_shift.sdc merged into the chip's SDC
     - Nothing of the block. The chip must apply its own derates (the block
       was signed off with 5% early and late on cells and nets) and time the
       two clocks as asynchronous, with the block's bound on the register
       handshake crossing.
   * - Liberty
     - pic_slow.lib and pic_fast.lib in place of the block for the
       functional mode, pic_test_slow.lib and pic_test_fast.lib for test,
       each with its _min copy for min analysis
     - The block's internal paths, which its own sign-off covers. The arcs
       carry no derate and no crosstalk. In the functional views scan_en and
       test_mode have no arcs, since both are held at 0; the test views time
       the scan pins, scan_en and the resets.

In the Liberty views, setup and hold at the inputs and clock-to-output at the
outputs count from the clk and cfg_clk pins and include the block's own clock
tree, with no driver ahead of the pins: the chip's timer adds its own. The
insertion delay of each tree stands in min_clock_tree_path and
max_clock_tree_path, so the chip's tree can balance its registers at the
block's ports against the block's registers.

Each view is to be read for max analysis and its early copy for min
analysis (read_liberty -max pic_slow.lib and read_liberty -min
pic_slow_min.lib in OpenSTA, or the min library of another timer). The
timing model writer gives each output one clock-to-output table, taken on the
late paths, while the kit's pin capacitance ranges make the block's early
paths 40 to 86 ps faster at the slow corner and up to 48 ps at the fast one.
The early copies move each output's tables by that difference, so a chip that
times hold on the views alone would see every output that much later than it
is. Their setup and hold constraints at the inputs are the views'.

The test views have these arcs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Arcs
   * - scan_in[6:0], scan_out[6:0]
     - setup and hold to clk, clock-to-output from clk
   * - scan_in[7], scan_out[7]
     - setup and hold to cfg_clk, clock-to-output from cfg_clk
   * - scan_en
     - setup and hold to clk and to cfg_clk, the worst over its flops and
       clock-gate test enables
   * - rst_n, cfg_rst_n
     - setup and hold to clk and to cfg_clk, standing for recovery and
       removal at the bypassed resets and for the other domain's
       synchronizer, whose first stage each reset also reaches
   * - links and register port
     - as in the functional views
   * - test_mode
     - none, since it is static for a whole test

The timer folds every check from one input to one clock edge into one setup
and one hold arc, so the views hold no recovery or removal arc by name. The
resets' setup and hold to their own clock are the recovery and removal of the
bypassed resets, and those to the other clock are the data check at the other
domain's synchronizer.

Views against the layout
------------------------

check-views-layout times each of the four views in a chip-level wrapper
against the flat block, port by port, clock and check, with the inputs driven
straight and the mode's loads on the outputs. The two timings agree within
10 ps (the tolerance and its derivation are in the plan's section on views
for test); the largest difference in release 1.7 is 6.5 ps, on pic's
scan_out[6], whose port net is the longest (run 34).

A view's setup and hold are scalars taken from an ideal port, so a real driver
at the chip costs what a check in the view cannot carry. Timed flat with an
sg13g2_buf_2 at every input, the largest cost over the eight configurations
is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - smp_*
     - 468 ps
     - -397 ps
     - 135 ps
     - -110 ps
   * - est_*
     - 237 ps
     - -227 ps
     - 73 ps
     - -64 ps
   * - acc_ready
     - 78 ps
     - -80 ps
     - 24 ps
     - -23 ps
   * - reg_*
     - 358 ps
     - -305 ps
     - 105 ps
     - -88 ps
   * - rst_n, cfg_rst_n
     - 75 ps
     - -74 ps
     - 22 ps
     - -21 ps
   * - scan_in[6:0]
     - 468 ps
     - -404 ps
     - 141 ps
     - -117 ps
   * - scan_in[7]
     - 208 ps
     - -190 ps
     - 66 ps
     - -56 ps

A negative cost is hold gained. The cost is largest where a port's net runs
far to its first cell, so the chip should time its own driver with the
block's SPEF or keep the driver small and near the pin. The figures per port
are in build/checks/views_layout.tsv (and build/CONFIG/checks/).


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
       cfg_clk, cfg_rst_n, then scan_en, scan_in[0] to scan_in[7],
       scan_out[0] to scan_out[7], test_mode

The west pins are on Metal3 and the north pins on Metal4. The sample group
lies near the south-west corner, the estimate group in the middle of the edge
and the result group near the north-west corner, and the north pins use the
west part of the north edge. The tracking engine's pins should face them in
the same order so that the links route straight across.


Power
=====

The block has one supply, VDD and VSS. Its supply pins are its TopMetal1
straps, 2.2 um wide at a pitch of 75.6 um, 18 for each rail, which run north
to south across the whole die. The block draws nothing on TopMetal2. The
chip's TopMetal2 grid runs east to west over it and drops TopVia2 arrays onto
every strap that it crosses.

The specification limits the static IR drop to 3% per rail. The block's own
analysis feeds each rail only where a TopMetal2 strap of the chip crosses one
of its TopMetal1 straps, at the points that signoff/pic_power.toml lists
(written by flow/ir_sources.py from the final DEF). The figure holds only if
the chip's grid provides those feeds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - The chip provides
   * - TopMetal2 straps over the block
     - East to west, at most 200 um apart, the first within 100 um of the
       south edge (the feeds lie at y = 100, 300 ... 1,700 um)
   * - Vias
     - A TopVia2 array at every crossing of a TopMetal2 strap with a
       TopMetal1 strap of the same rail
   * - Spacing
     - 5 um between TopMetal2 lines where one is wider than 5 um and they
       run side by side for more than 50 um (the kit's rule TM2.bR)
   * - IR budget
     - The drop of the chip's grid down to those crossings, within 3% less
       the block's own drop

At 36.9 mW on the workload the block's own drop is 0.76 mV,
or 0.063% of the supply (run 10 in runs/), which leaves the chip
2.94% of the 3% for its grid.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Pin
     - The chip provides
     - Inside the block
   * - clk
     - 115 MHz (8.6957 ns), driven as from sg13g2_buf_8
     - Tree of 9,189 register and 6 macro clock pins, mean register arrival
       1.751 ns (slow) and 0.742 ns (fast) after the pin
   * - cfg_clk
     - 50 MHz (20 ns), asynchronous to clk, driven as from sg13g2_buf_8
     - Tree of 133 register clock pins, mean arrival 0.521 ns
       (slow) and 0.221 ns (fast)
   * - rst_n
     - Compute-domain reset, active low, at least 120 ns with both clocks
       running
     - Asserted asynchronously, released through a two-flop synchronizer
       on clk
   * - cfg_rst_n
     - Configuration-domain reset, active low, at least 120 ns with both
       clocks running
     - The same on cfg_clk

The port budgets count from the mean register clock arrival inside the block,
so the chip's registers on the three links and the register port should be
clocked at the block's mean arrival, as the insertion delays in the Liberty
views give it. The registers at the block's ports lie within 0.132 ns of that
mean at the slow corner (run 10). The six SRAM macros are clocked 0.54 to
0.71 ns ahead of it on purpose, which the chip does not see.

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
2. Clear STATUS.CODE_LOST.
3. Reload both code memories, each word low half first.
4. Read STATUS. If CODE_LOST is set, start again at step 2.
5. Set WEIGHT.
6. Let the tracking engine start the sample and estimate links.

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
held at 1. Test mode (pic_test.sdc, for the test views) is shift mode with
scan_en free, so that shift and capture are timed together, and with scan_en,
rst_n and cfg_rst_n budgeted against both clocks, since each reaches flops of
both domains.


Scan
====

Every register of the block is on one of eight scan chains, stitched by
location after placement. Chains 0 to 6 are clocked by clk and chain 7 by
cfg_clk, so no chain crosses between the clocks and none needs a lockup
latch.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 22 24

   * - Chain
     - Clock
     - Input
     - Output
     - Registers
   * - 0 to 2, 4, 5
     - clk
     - scan_in[i]
     - scan_out[i]
     - 1,313 each
   * - 3, 6
     - clk
     - scan_in[i]
     - scan_out[i]
     - 1,312 each
   * - 7
     - cfg_clk
     - scan_in[7]
     - scan_out[7]
     - 133

scan_en selects the scan data input of every register and opens every clock
gate through its test enable. test_mode passes rst_n and cfg_rst_n straight to
the registers, past their synchronizers, so the chip's test controller owns
the resets in test and must hold both high while shifting. Both pins must be
0 in functional operation. Shift runs at 20 MHz on both clocks, and a full
load of the longest chain takes 1,313 cycles. Capture cycles run on the same
clocks with scan_en low and test_mode high. Sign-off's shift mode times
capture's register checks too, since the scan flops' D, SCD and RESET_B
checks carry no condition on the scan enable (doc/plan.rst, Capture). The
chain lengths are those of the final layout, traced and shifted by
check-scan.

A capture must pulse one clock domain at a time: clk for chains 0 to 6, then
cfg_clk for chain 7, or the other way round, never both on one edge. The two
clocks stay asynchronous in test, every crossing between them goes through a
two-flop synchronizer, and the block's constraints keep the crossings'
exceptions (hold cut, setup bounded) in test as in function. A capture that
pulsed both clocks together would race the synchronizers' first stages
against their sources, which no view or constraint of the block times.


Six-lane configuration (pic6)
=============================

pic6 removes six strong satellites per block instead of four. Its views have
the same names and forms as pic's and are signed off at the same targets. The
table gives what differs at the chip, from run 13 in runs/ for pic6 and run 10
for pic.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - pic
     - pic6
   * - Die
     - 1,407.15 x 1,829.295 um (2,574,092 um2)
     - 1,456.6 x 1,893.58 um (2,758,189 um2)
   * - West pins (Metal3, y from the south edge)
     - smp 113.76 to 224.64 um, est 730.08 to 948.48 um, acc 1,228.32 to
       1,413.12 um
     - smp 113.76 to 224.64 um, est 835.2 to 1,053.6 um, acc 1,312.8 to
       1,497.6 um
   * - North pins (Metal4, x from the west edge)
     - 39.9 to 375.9 um
     - 39.9 to 375.9 um, on the higher north edge
   * - TopMetal1 supply straps
     - 18 VDD and 18 VSS, x = 81.64 to 1,366.84 um (VDD) and 43.84 to
       1,329.04 um (VSS)
     - 18 VDD and 19 VSS, the extra VSS strap at x = 1,404.64 um
   * - Feed points (signoff/NAME_power.toml)
     - 162 VDD and 162 VSS, at y = 100 to 1,700 um
     - 162 VDD and 171 VSS, at y = 100 to 1,700 um
   * - clk insertion, mean register arrival, slow and fast
     - 1.751 ns and 0.742 ns, 9,189 register pins
     - 1.711 ns and 0.758 ns, 10,359 register pins
   * - cfg_clk insertion, slow and fast
     - 0.521 ns and 0.221 ns
     - 0.508 ns and 0.221 ns
   * - Scan chains 0 to 6 (clk), chain 7 (cfg_clk)
     - 1,313 or 1,312 registers, 133
     - 1,480 or 1,479 registers, 133
   * - Power on the workload, typical corner
     - 36.9 mW
     - 39.7 mW
   * - Own IR drop (VDD)
     - 0.76 mV (0.063%)
     - 1.03 mV (0.086%)

pic6's TopMetal2 straps follow the same rule as pic's: east to west, at most
200 um apart, the first within 100 um of the south edge. The north-most
193.58 um of pic6 then has no strap of its own, which its IR figure already
allows for. A full shift of pic6's longest chain takes 1,480 cycles.


pic6 ECO 1 (pic6_eco1)
======================

pic6_eco1 is pic6 release 1.1 with its first functional ECO, which adds
STATUS.SATURATED (bit 4, PIC ports and registers). It replaces pic6 in a chip
that wants the flag, and its views have the same names, built by ``make
CONFIG=pic6_eco1 handoff`` into build/pic6_eco1/handoff/. For the chip, two
things change from pic6 1.1.

* STATUS bit 4 reads the flag. In pic6 1.1 it reads 0, so firmware written
  for 1.1 keeps working.
* Two scan chains are one register longer, since each new register joins the
  nearest chain of its clock: u_regs/status[4] is on chain 1 and
  u_combiner/clamped on chain 4. A full shift now takes 1,481 cycles. The
  lengths are those that check-floorplan traces in the ECO's final database
  and check-scan shifts.

The outline, the pins and their order, the LEF's size and pins, and the
supply straps and feed points are those of pic6 1.1. Sign-off's frozen check
compares the ECO's layout with pic6's final DEF for ports, pins, pin order,
outline, placement and clock tree. check-views holds the ECO's LEF, pin-order
file and DEF outline and pins to pic6's views (item abstract-unchanged), and
check-power-sources finds the same feed points. The LEF's obstructions on
Metal1 to Metal5 follow the wiring inside the block and do change, which
matters only to a chip that routes over the block on those layers. The timing
views change only by the new registers' paths, which are internal.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - pic6
     - pic6_eco1
   * - Scan chains 0 to 6 (clk), chain 7 (cfg_clk)
     - 1,480 (chains 0 to 5) or 1,479 (chain 6) registers, 133
     - 1,481 (chains 1 and 4), 1,480 (chains 0, 2, 3 and 5) or 1,479
       (chain 6) registers, 133
   * - STATUS bit 4
     - reads 0
     - SATURATED, R/W1C

Metal-only changes
------------------

pic6 carries no spare cells, so this ECO needed new cells and with them new
base layers (Activ, GatPoly and the contacts), and a later change of the same
kind on pic6 will too. picb, pic's next full layout, carries spares for
changes on the metal masks alone (see below).


140 MHz speed grade (pic140)
============================

pic140 is pic with its compute clock at 140 MHz (7.1429 ns, 0.2143 ns of
setup uncertainty), for a chip whose compute clock runs faster than 115 MHz.
Its function, ports, registers, configuration clock, scan shift rate and port
budgets in nanoseconds are pic's, and so are its outline, its pins and their
order, its supply straps and feed points, and its scan chains. It drops into
the place that a chip's floorplan holds for pic: check-views holds its LEF's
class, size and pins, its pin-order file and its DEF's outline and pins to
pic's views (item abstract-unchanged), and check-power-sources finds pic's
feed points. The LEF's obstructions follow the wiring inside and differ.
``make CONFIG=pic140 handoff`` builds its views into build/pic140/handoff/,
with pic's file names.

For the chip, these differ from pic (run 18 in runs/ for pic140, run 10 for
pic):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - pic
     - pic140
   * - Compute clock in pic_func.sdc
     - 8.6957 ns, 0.2609 ns setup uncertainty, handshake bound 8.6957 ns
     - 7.1429 ns, 0.2143 ns setup uncertainty, handshake bound 7.1429 ns
   * - Timing views
     - pic_slow.lib and pic_fast.lib of pic's layout
     - those of pic140's layout, whose arcs differ (faster loop adders,
       memories clocked earlier, read registers at the pins), so the two sets
       must not be mixed
   * - clk insertion, mean register arrival, slow and fast
     - 1.751 ns and 0.742 ns
     - 1.854 ns and 0.825 ns, 9,189 register pins
   * - Memory clock lead on the register mean, slow
     - 0.54 to 0.71 ns
     - 0.82 to 1.23 ns, planned as at least 0.6 ns after derates on each memory's earliest read register
   * - Power on the workload, typical corner
     - 36.9 mW at 115 MHz
     - 45.1 mW at 140 MHz
   * - Own IR drop (VDD)
     - 0.76 mV (0.063%)
     - 1.08 mV (0.090%)

The chip's compute clock must meet pic140's 140 MHz targets at the block's
clk pin: the 0.2143 ns of setup uncertainty covers the chip's jitter, and the
link budgets (3.5 ns in and 3.9 ns out) stay in nanoseconds, so at 140 MHz
they take a larger share of the period on the chip's side than at 115 MHz.
A chip that runs pic140 at 115 MHz may use it in place of pic, with more
margin, but its views were characterized at 140 MHz.


Revision B with spare cells (picb)
==================================

picb is pic's next full layout: pic's RTL, constraints, limits, outline,
pins and their order, band split, supply straps and feed points, with 680
spare cells in 102 clusters placed in it. It drops into the place that a
chip's floorplan holds for pic: check-views holds its LEF's class, size and
pins, its pin-order file and its DEF's outline and pins to pic's views (item
abstract-unchanged). Its timing views are those of its own layout, and its
scan chains are longer by the spare flops. ``make CONFIG=picb handoff`` builds
its views into build/picb/handoff/, with pic's file names, and adds
pic_spares.txt, the inventory of every spare with its type, instance name,
place and orientation, cluster and state.

Spares
------

A cluster is one row of spares with its own tie-low and tie-high cell; three
clusters of kinds A, B and C stand at each of 34 sites, two rows apart
(doc/plan.rst, Revision B with spare cells):

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Kind
     - Cells besides the tie cells
     - Tied inputs
   * - A
     - NAND4 (2), NOR4, INV, scan flop with reset
     - 14
   * - B
     - NAND2, NOR2, AND2, OR2, scan flop with reset
     - 9
   * - C
     - AOI21, MUX2, XOR2, BUF with drive 8
     - 9

Every input of a free gate, and D of a free flop, is tied through its own
Via1 and Metal2 stub to one of its cluster's two Metal2 trunks, which run over
the rails. An ECO that uses a spare removes that input's via and stub, and
the cluster's other inputs stay tied. Outputs are free. The flops are on
their domain's clock tree (cfg_clk at u_reg_port's site, clk elsewhere), on
its reset and on its scan chain, so using one connects only D and Q; the scan
chains are 1,322 or 1,323 registers long on clk and 135 on cfg_clk.

A chip-level ECO in picb uses the spares the same way as picb ECO 1 below:
it binds each new gate to the nearest free spare of its type in
pic_spares.txt, cuts the spare's inputs from their tie stubs and routes the
new branches on Metal1 to Metal3 with Via1 and Via2, holding every mask from
Via3 up. Cells, placement and the base layers stay as they are, so only the
masks of Metal1 to Metal3, Via1 and Via2 are made again. A change that needs
more spares of one type than the clusters near it hold, or a new register
that is not on the spare flops' clock, needs a new full layout.

For the chip, these differ from pic (run 23 in runs/ for picb, run 10 for
pic):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - pic
     - picb
   * - Scan chains 0 to 6 (clk), chain 7 (cfg_clk)
     - 1,312 or 1,313 registers, 133
     - 1,322 or 1,323 registers, 135
   * - Timing views
     - pic_slow.lib and pic_fast.lib of pic's layout
     - those of picb's layout, whose arcs differ, so the two sets must not be
       mixed
   * - Spare inventory
     - none
     - pic_spares.txt

picb ECO 1 (picb_eco1)
======================

picb_eco1 is picb with its first metal-only ECO: DROPPED (register 0x004)
saturates at 0xFFFF instead of wrapping, so a count of 0xFFFF shows that at
least 65,535 records were dropped since rst_n. Firmware that reads DROPPED
often enough to see it wrap is not affected. ``make CONFIG=picb_eco1
handoff`` builds its views into build/picb_eco1/handoff/ with the same names.
Its abstract is picb's: check-views holds its LEF's class, size and pins, its
pin-order file and its DEF's outline and pins to picb's views. The scan chains
and the clock tree are picb's, since the ECO uses no spare flop.

The ECO uses eight spares of picb (run 24), and pic_spares.txt in its
hand-off lists them as used and leaves them out of the free inventory.
Sign-off's frozen check holds the cells, their places, the clock tree and
every layer from Via3 up to picb's final layout, so the masks that change are
Metal1 (the enclosures of new Via1), Via1, Metal2, Via2 and Metal3
(runs/24-gds-layers.txt compares the two GDS files layer by layer).


Low-power revision (picc)
=========================

picc is the block's next base-layer revision after picb. Its function is
picb ECO 1's: DROPPED (register 0x004) saturates at 0xFFFF, and the register
map is picb_eco1's in every other respect. It keeps pic's outline, pins and
their order, band split, supply straps and feed points, and picb's 680 spare
cells in the same 102 clusters: check-views holds its LEF's class, size and
pins, its pin-order file and its DEF's outline and pins to pic's views, and
``make CONFIG=picc handoff`` writes its views, with pic_spares.txt, into
build/picc/handoff/ under pic's file names.

Its own change is power. Clock gates at the root of each pipeline stage open
only in the cycle in which a sample enters the stage, and the clock tree is
built with smaller buffers over fuller clusters (doc/plan.rst, Revision C,
low power). On the workload, at the typical corner with extracted
parasitics, picc draws 27.6 mW against picb's 37.4 mW (run 28). A chip's
power budget should take picc's figure for this workload, which cancels 8
blocks in 46,123 cycles. The saving scales with the share of idle cycles:
a receiver that cancels back to back, one block every 4,214 cycles, keeps
the replica lanes, combiner and canceller busy in about 24% of the cycles
instead of 18%.

What the chip team sees of the gates:

- Every gate is a sg13g2_slgcp_1 inside the block, with its test enable on
  scan_en. In shift mode every gate is open, so the scan chains shift as in
  picb; capture mode (test_mode high, scan_en low) clocks each gated register
  only when its enable is high, as in function.
- The gates are part of the block's clock tree. The Liberty views' clock
  insertion delays and the SPEF include them, so the chip's tree balances
  against the views as for picb. The insertion delay and skew differ from
  picb's (table below), so picb's views must not be mixed with picc's.
- The gate enables come from registers inside the block; no port drives a
  gate, so nothing in the chip's constraints changes.

For the chip, these differ from picb (run 28 in runs/ for picc, run 23 for
picb):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - picb
     - picc
   * - DROPPED at 0xFFFF
     - wraps to 0 (picb_eco1 saturates)
     - saturates
   * - Power on the workload, typical corner
     - 37.4 mW
     - 27.6 mW
   * - Scan chains 0 to 6 (clk), chain 7 (cfg_clk)
     - 1,322 or 1,323 registers, 135
     - 1,325 registers, 135
   * - Register clock arrival, mean at slow and fast
     - 1.718 ns, 0.722 ns (skew 0.218, 0.106 ns)
     - 1.815 ns, 0.775 ns (skew 0.191, 0.110 ns)
   * - Timing views
     - those of picb's layout
     - those of picc's layout, whose arcs and insertion delays differ
   * - Spare inventory
     - pic_spares.txt
     - pic_spares.txt, the same clusters at the same sites


Landscape derivative (picw)
===========================

picw is picc laid out for the compact timing receiver, whose floorplan gives
the PIC a landscape slot south of its tracking engine, with the
configuration bus and test controller arriving from the west. Its function,
register map, netlist, constraints, modes and spare cells are picc's, and
its layout, pins and timing views are its own (doc/plan.rst, Derivative
picw). ``make CONFIG=picw handoff`` writes its views, with pic_spares.txt,
into build/picw/handoff/ under the usual file names, and check-views holds
its abstract to its own pin-order file, flow/picw.pins, and to its
floorplan's die.

Outline and pins
----------------

The die is 1,973.55 um wide and 1,315.70 um tall (2,596,600 um2), with the
core inset by 30.24 um on the west and south, 30.03 um on the east and 30.50
um on the north. The pins sit on two edges, and nothing is on the south or
east edge:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Order
     - Place
   * - north
     - smp_data[0] to smp_data[31], smp_valid, smp_ready, then est_data[0]
       to est_data[63], est_valid, est_ready, then acc_data[0] to
       acc_data[53], acc_valid, acc_ready, west to east
     - Metal4 at 3.36 um pitch; samples from x = 40.32 um, estimates from
       882.84 um, results from 1,748.88 to 1,933.68 um
   * - west
     - scan_in[0] to scan_in[7], scan_out[0] to scan_out[7], scan_en,
       test_mode, clk, rst_n, cfg_clk, cfg_rst_n, reg_req, reg_we,
       reg_addr[0] to reg_addr[11], reg_wdata[0] to reg_wdata[31], reg_ack,
       reg_rdata[0] to reg_rdata[31], south to north
     - Metal3 at 3.36 um pitch, from y = 464.64 um (scan_in[0]) to 800.64 um
       (reg_rdata[31]); clk at 525.12 um

The tracking engine's sample, estimate and result pins should face the
north pins in the same order, so that the links route straight down into
the block. Each link lies over the open channel of the block's row of
buffers through which it crosses, and the chip's wiring must reach the
pins from the north on Metal4 or above. The block's TopMetal1 supply straps
run north to south at 75.6 um pitch (25 VDD, 26 VSS) and are fed by the
chip's TopMetal2 straps at the points of signoff/picw_power.toml, as in pic.

What differs from picc
----------------------

For the chip, these differ from picc (run 31 in runs/ for picw, run 28 for
picc):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - picc
     - picw
   * - Outline
     - 1,407.15 x 1,829.295 um, west edge 1.3 times the north edge
     - 1,973.55 x 1,315.70 um, north edge 1.5 times the west edge
   * - Links
     - west edge, south to north
     - north edge, west to east
   * - Register port, clocks, resets, test pins
     - north edge, west part
     - west edge, beside the middle of the block
   * - Macros
     - a column of rows at the east core edge
     - code memories on the south core edge, sample and residual buffers in
       a row below the north band
   * - Register clock arrival, mean at slow and fast
     - 1.815 ns, 0.775 ns (skew 0.191, 0.110 ns)
     - 1.702 ns, 0.733 ns (skew 0.184, 0.104 ns)
   * - Power on the workload, typical corner
     - 27.6 mW
     - 27.7 mW
   * - Timing views, SPEF
     - those of picc's layout
     - those of picw's layout, whose arcs and insertion delays differ
   * - Spare inventory
     - pic_spares.txt, picb's sites
     - pic_spares.txt, the same 102 clusters at picw's own sites


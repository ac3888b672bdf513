picw: landscape layout and whole sign-off
=========================================

Run 31 was ``make CONFIG=picw signoff SIGNOFF_FLAGS=--record`` at commit
4891ec1. make synthesized picc's sources (picb ECO 1's patched copy with
picc's variant files), which gave picc's netlist byte for byte, laid it out
on the landscape outline with flow/picw.tcl and its floorplan files, and
built the GDS, the hand-off views with the spare inventory and the picture.
Sign-off gave SIGNOFF PASS with 29 checks passed and its three goals met:
die area 2,596,600 um2 (at most 2,600,000), power 27.738 mW (at most 30.0)
and block interval 4,214 cycles (at most 4,300). Every own check passed
(runs/31-signoff-excerpt.txt), once the spare check's short test had been
mended as described below.

Lock
----

The lock's signoff/picw.limits.toml (picc's limits with the slot's die area
of at most 2,600,000 um2) is copied unchanged and included by
signoff/picw.toml. ``signoff run --only lock`` passed for all eight
configurations in the checkout at commit 4125dc6, each with every locked
item compared (3 of 3 items for pic, pic6, pic140, picc and picw, 2 of 2 for
pic6_eco1, picb and picb_eco1; runs/31-lock.txt), and again inside run 31.

Floorplan
---------

The die is 1,973.55 x 1,315.70 um (north edge 1.5 times the west edge) with
332 rows, and picc's 738,475 um2 of cells (spares included) start at 54.02%.
Row S holds the code memories at the south-west and south-east corners
(MX), row T the raw pair and the residual pair under a north band of 12
rows (R0, pins south), with open channels of 64.80, 97.44 and 54.48 um at
its west end, centre and east end. The plan gives the derivation
(doc/plan.rst, Derivative picw). The floorplan check held the outline, the
rows, the core edges, the keep-outs, the pin sides and order against
flow/picw.pins, the layers and the chains. It was seen to fail on layout A's
placed database with a pin-order file in which est_data[3] and est_data[4]
traded places and with u_code_cor held to the north core edge (two
failures, one for each), and pic's own floorplan check still passed on
pic's database.

How the layout got there
------------------------

Each row is a layout of picw's flow. Layouts A, B, D and E ran in the
build folder at 8 threads. C and C2 ran in a scratch folder at 3 threads
with the settings named, and D, the committed settings at 8 threads, gave a
final DEF identical to C2's. Setup is the router's own figure at the slow
corner after the ECO stage, and the congestion count is the number of
gcells over capacity in the route stage's global route (its congestion
report).

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 16 38

   * - Layout
     - Place setup, ns
     - Final setup, ns
     - Congested gcells
     - What it showed, and the change after it
   * - A: first floorplan, channels 30/40/30%, control spare sites guessed
     - +1.068
     - +1.062
     - not kept
     - routed clean; spare check failed (the u_reg_port cluster beside the
       west pins had a tie net on Metal3), largest spare distances 406 to
       441 um in the north-east. Control sites set to the units' centres
       and the spare grid's offsets to this placement's cells.
   * - B: spare sites from A
     - +1.154
     - +0.646
     - 97, 93 of them at the centre channel's south mouth
     - spares passed at 297 to 313 um; the placer had filled the channels
       with the combiner, lane 2, the canceller and the estimate receiver
       (429 nets at the cut through the raw buffers, 41 of them through
       nets); setup fell to the reset recovery of the north band's flops.
   * - C: centre channel 50%, east 20%
     - +1.303
     - +1.246
     - 9
     - the wider centre cleared its mouth, but 512 of the combiner's cells
       and 154 of lane 2's stood above row T's south edge
   * - C2: centre 45%, east 25%, soft blockages over the channels
     - +1.338
     - +1.471
     - 8
     - only 149 of the combiner's cells and none of the lanes' above row T;
       the sample receiver in the north band as planned
   * - D: C2's settings in the build folder
     - +1.338
     - +1.471
     - 8
     - final DEF equal to C2's; one repair buffer in the north band above
       u_res0 stood 375 to 407 um from the nearest spare
   * - E: the north band's third spare site moved from x = 944 to 1,250 um
     - +1.338
     - +1.068
     - 4
     - spares at 282 to 319 um; signed off as run 31

Each layout was judged at placement and at global route before it was
routed in detail. runs/31-picw-place.png is layout E's placement and
runs/31-picw-congestion.png its congestion map after a global route of the
placed DEF with the flow's layer adjustments (runs/picw/pictures.tcl);
runs/31-picw-congestion-b.png is layout B's, recreated from B's settings.
In B the centre channel's mouth, where the estimate beat, the canceller's
nets round the buffers' pins and the sample receiver's meet, is the hottest
spot; in E it is gone, and the densest area is the north band over the raw
pair, where the sample receiver and the estimate receiver's link side sit.
runs/31-crossings.txt counts the nets through row T for B and E
(runs/picw/crossings.py): at the cut through the raw buffers, E has 58, 268
and 64 nets in the west, centre and east channels against 185, 278 and 156
usable tracks, and 120 of them run from south of row T to north of it. The
centre channel carries the estimate beat (77 nets of the estimate receiver)
and the canceller's wiring round u_raw1 and u_res0, as W1 expected. Neither
stage showed an overflow after the global router's own passes, and every
layout routed with no violation.

Results beside picc
-------------------

picc's figures are run 28's (its layout is unchanged since).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - picc (run 28)
     - picw (run 31)
   * - Setup, func, slow / fast (ns)
     - +1.117 / +3.702
     - +1.208 / +3.760
   * - Setup, shift, slow / fast (ns)
     - +34.655 / +36.829
     - +34.591 / +36.920
   * - Hold, func and shift, slow / fast (ns)
     - +0.250 / +0.084
     - +0.288 / +0.058
   * - Least setup slack, samples / estimates / results / register port,
       slow (ns)
     - +2.909 / +3.535 / +3.305 / +8.579
     - +3.550 / +3.580 / +3.119 / +8.852
   * - Least hold slack, same groups, fast (ns)
     - +0.084 / +0.113 / +0.143 / +0.100
     - +0.108 / +0.106 / +0.163 / +0.093
   * - Port budgets (views check), smallest margin (ns)
     - met
     - 2.656 (scan_out[0]); links and register port above it
   * - Tree buffers (buf_1, 2, 4, 8, 16)
     - 2,118 (257, 655, 848, 303, 55)
     - 2,164 (290, 698, 822, 308, 46)
   * - Routed clock wire (um)
     - 270,693
     - 273,084
   * - Clock network power (mW)
     - 7.783
     - 7.860
   * - Register clock arrival, mean slow / fast (ns)
     - 1.815 / 0.775
     - 1.702 / 0.733
   * - Skew, slow / fast (ns)
     - 0.191 / 0.110
     - 0.184 / 0.104
   * - Macro clock leads on the register mean, slow (ns)
     - 0.564 to 0.795
     - 0.525 to 0.829
   * - Power on the workload (mW)
     - 27.575
     - 27.738
   * - Clock / registers / logic / macros / leakage (mW)
     - 7.783 / 15.694 / 3.597 / 0.488 / 0.013
     - 7.860 / 15.694 / 3.682 / 0.488 / 0.013
   * - Routed standard-cell area (um2)
     - 959,467
     - 961,574
   * - Starting utilization
     - 54.44% (pic's outline)
     - 54.02%
   * - Static IR drop, worst rail
     - 0.069%
     - 0.070% (VSS 0.839 mV; VDD 0.815 mV)
   * - Spare distances, largest by type (um)
     - picb's sites, 308 to 331 (run 23)
     - 282 to 319
   * - Scan chains
     - 7 x 1,325 + 135
     - 7 x 1,325 + 135
   * - Single-cycle loops, worst own-bit / register path (ns)
     - 32 loops passed
     - 32 loops passed, worst register path +1.208

runs/31-port-margins.txt gives the link figures (runs/picw/port_margins.py
on both sign-off runs' path tables), runs/31-clock-tree.txt the tree at both
corners and runs/31-worst-paths.txt the ten worst setup and hold endpoints.
The worst setup path is lane 3's carrier NCO loop, as in picc, and the worst
hold endpoints are scan inputs in u_block_ctrl at the fast corner. The
landscape outline costs 0.163 mW: the clock network 0.077 mW, for 46 more
tree buffers and 2,391 um more clock wire over a root about 1,900 um from the
east end, and the logic 0.085 mW, most of it the top level's buffers on the
longer link and control wires (+0.094 mW) (runs/power/picw/, written by
runs/power/breakdown.py; picc's are in runs/power/picc/). Every unit is
within 0.1 mW of its picc figure.

The spare check's short test
----------------------------

check-spares-faults damages copies of the final DEF and expects the spare
check to fail each one. Its test of shorted tie nets looked for room for a
Metal2 bridge between the two tie trunks of the first cluster only, and
picw's c000 has its stubs where no bridge fits, so the test stopped before
it damaged anything (14 of 15 passed). The test now takes the first cluster
that has room; it took c000 on picc's layout, so picc's run is unchanged,
and on picw's it passed with the other 14. The spare check itself passed
and is unchanged.

Not run
-------

The congestion pictures and crossing counts come from OpenROAD's global
router on the placed DEF, not from the router's own global route, whose
counts are in the table. Layout A's congestion report was not kept. The
first placement (layout A) ran before the plan's section and review rows W1
and W2 were committed (commit 2e6b25c), so the plan quotes layout A's
floorplan figures; the rows were written from the floorplan alone. Chip-level
timing of picw's views, the DRC density rules and capture mode were not run,
as for the other configurations.

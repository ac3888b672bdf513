========
Releases
========

A release is one commit from which ``make release``, in a fresh clone with an
empty build folder, rebuilt every configuration of the day to the hand-off
views and ran ``signoff run --release`` and every own check on each. The
sign-off figures of each configuration are in the tables at the end of this
document. The known weaknesses and what was not run are in doc/weaknesses.rst.

Release 1.7
===========

Release 1.7 is commit e15bbcd, with all eight configurations. ``make
release`` in a fresh clone of it, with an empty build folder, rebuilt every
configuration from the RTL to the hand-off views and ran ``signoff run
--release`` on each. All eight gave SIGNOFF PASS with nothing open (29
checks, 30 for the two ECOs), and every own check passed on each, the new
ones included: the views check's test-view, test-SDC and early-view items
with its fifteen fault tests, and check-views-layout with its two fault runs
(run 34, 208 min 32 s, runs/34-release.rst).

The final DEFs of all eight configurations are identical, byte for byte, to
release 1.6's, and so are the functional Liberty views, the netlists, the
abstracts and the SDC files of func and shift, so the figures of each
sign-off are those of the tables below. The commits after e15bbcd change
documents and run records only.

New in this release are the test views and the views held to the layout
(doc/plan.rst, Views for test, held to the layout). Every hand-off now also
holds pic_test_slow.lib and pic_test_fast.lib (test_mode high, scan_en free,
both clocks at 50 ns), pic_test.sdc, and an early copy of each of the four
views for the chip's min analysis, whose clock-to-output tables are moved
earlier by each output's early-late difference (up to 86 ps at the slow
corner, which the one late table hid from hold). check-views holds the test
views' arcs to a trace of the netlist with test_mode at 1 and the early views
to their views. check-views-layout times each of the four views in a
chip-level wrapper against the flat block, port by port, clock and check;
the largest difference is 6.5 ps (pic's scan_out[6] setup) against the 10 ps tolerance, and
sign-off's port figures come back within the derates' share in the flat pass
timed as sign-off times. Capture is covered by sign-off's shift mode, whose
checks at the scan flops' D, SCD and RESET_B pins carry no condition on the
scan enable, so it left the weaknesses. Not run: the DRC density rules,
timing of the views in a real chip, simulation of the hand-off netlists
beyond sign-off's and the own gate-level checks, the SRAM's cycle time at
140 MHz, a metal-only ECO made by a chip team from pic_spares.txt, and picc's
and picw's power on another workload. Nothing was open.

Release 1.6
===========

Release 1.6 is commit ada99f8, with pic, pic6, pic6_eco1, pic140, picb,
picb_eco1, picc and picw. ``make release`` in a fresh clone of it, with an
empty build folder, rebuilt every configuration from the RTL to the hand-off
views and ran ``signoff run --release`` on each. All eight gave SIGNOFF PASS
with nothing open (29 checks, 30 for the two ECOs with their frozen checks and
goals), and every own check passed on each, picw's floorplan check on its
landscape targets, its views check against its own pin-order file and die
and its spare check with its fault tests included (run 33, 157 min 27 s,
runs/33-release.rst).

The final DEFs of pic, pic6, pic6_eco1, pic140, picb, picb_eco1 and picc are
identical, byte for byte, to release 1.5's, and picw's to run 31's, so the
figures of each sign-off are those of the tables below. The commits after
ada99f8 change documents, run records and one CI step (.ci/run) only.

New in this release is picw, picc laid out for a second chip's landscape slot
(doc/plan.rst, Derivative picw). It keeps picc's sources, synthesis,
constraints and spare cells, and has its own outline (north edge 1.5 times
the west edge), pins (links on the north edge, control and test pins on the
west edge, from flow/picw.pins), macro rows with channels sized from the nets
that cross them, north band, grid, tree and spare sites. Run 31 gave SIGNOFF
PASS with its goals (die area, power, block interval) and every own check
passed. The floorplan stage now takes its macro rows and pin placement from
the configuration's settings, and the other seven configurations' final DEFs
rebuild unchanged. The views check holds picw's abstract to its own pin-order
file and die, and gained fault tests for two swapped pins and a changed
pin-order file.

The hand-off views are those of release 1.5, with build/picw/handoff/ for
picw, which holds pic_spares.txt like picb's, picb_eco1's and picc's. The lock
check has nothing to compare in a clone, so it ran in the checkout and passed
for all eight (run 31). Not run: the DRC density rules, chip-level timing of
the Liberty views, capture mode as a timing mode, simulation of the hand-off
netlists beyond sign-off's and the own gate-level checks, the SRAM's cycle
time at 140 MHz, a metal-only ECO made by a chip team from pic_spares.txt,
and picc's and picw's power on another workload. Nothing was open.

Release 1.5
===========

Release 1.5 is commit b8820c9, with pic, pic6, pic6_eco1, pic140, picb,
picb_eco1 and picc. ``make release`` in a fresh clone of it, with an empty
build folder, rebuilt every configuration from the RTL (the ECOs from their
patched copies on their starts' final databases, picc from picb_eco1's
patched copy with its variant files) to the hand-off views and ran ``signoff
run --release`` on each. All seven gave SIGNOFF PASS with nothing open (29
checks, 30 for the two ECOs with their frozen checks and goals), and every own
check passed on each, picc's gate monitor and variant proof with their fault
tests included (run 30, 143 min 25 s, runs/30-release.rst).

The final DEFs of pic, pic6, pic6_eco1, pic140, picb and picb_eco1 are
identical, byte for byte, to release 1.4's, and picc's to run 28's, so the
figures of each sign-off are those of the tables below. A first attempt from
da2d4f2 ran with a python3 that lacked the KLayout module. It failed three own
checks on the first four configurations while sign-off passed, and was stopped
and run again (runs/30-release.rst). The commits after b8820c9 change
documents and run records only.

New in this release is picc, the low-power revision (doc/plan.rst, Revision C,
low power). It takes picb ECO 1's patched sources with seven variant files under
variants/picc/. These put clock gates at the root of each pipeline stage that
open only in the cycle in which a sample enters it, a gate above the estimate
receiver's staging banks, and the residual buffers' input flops behind their
accesses. Its layout has picb's spares and a clock tree built for power.
Before the RTL changed, picb's power was broken down by group, unit and gate
and the saving budgeted per lever (run 27). Run 28 gave SIGNOFF PASS with its
goals, power 27.575 mW against the goal of at most 30.0 mW (picb 37.4 mW), and
every own check passed, the new gate monitor and its fault test included. The
code window's variant is proved equal to picb ECO 1's module. The others let
registers hold where they loaded unused values and are covered by the bench on
RTL and both netlists.

``make handoff`` (run by ``make release``) writes each configuration's views
into build/handoff/ (pic), build/pic6/handoff/ (pic6),
build/pic6_eco1/handoff/ (pic6_eco1), build/pic140/handoff/ (pic140),
build/picb/handoff/ (picb), build/picb_eco1/handoff/ (picb_eco1) and
build/picc/handoff/ (picc), with the same file names. They are never
committed:

- pic.gds, pic.lef, pic.def, pic.v and pic.pins
- pic_slow.lib and pic_fast.lib, the Liberty views at 1.08 V, 125 C and
  1.32 V, -40 C, each written in a session of its own and without port
  drivers
- pic_slow.spef and pic_fast.spef, each corner's parasitics as sign-off forms
  them
- pic_func.sdc and pic_shift.sdc, the constraints of both modes
- for picb, picb_eco1 and picc, pic_spares.txt, the spare inventory (type,
  instance, place, cluster, free or used)

doc/integration.rst says how to use them and what differs between the
configurations. At a release sign-off runs the kit's main DRC rules only. The
extra rules ran and passed on the same layouts in runs 10, 13, 15, 18, 23, 24
and 28. The lock check has nothing to compare in a clone, so it ran in the
checkout and passed for all seven (run 28).

Not run: the DRC density rules, chip-level timing of the Liberty views,
capture mode as a timing mode, simulation of the hand-off netlists beyond
sign-off's and the own gate-level checks, the SRAM's cycle time at 140 MHz, a
metal-only ECO made by a chip team from pic_spares.txt, and picc's power on
another workload. Nothing was open.

Release 1.4
===========

Release 1.4 is commit c21c430, with pic, pic6, pic6_eco1, pic140, picb and
picb_eco1. ``make release`` in a fresh clone of it, with an empty build folder
and a python3 without the Python test package first on PATH, rebuilt every
configuration from the RTL (the ECOs from their patched copies on their
starts' final databases) to the hand-off views and ran ``signoff run
--release`` on each. All six gave SIGNOFF PASS with nothing open (29 checks,
30 for the two ECOs with their frozen checks and goals), and every own check
passed on each (run 25, 117 min 9 s, runs/25-release.rst). The final DEFs of
pic, pic6, pic6_eco1 and pic140 are identical to release 1.3's, and picb's and
picb_eco1's to runs 23 and 24, so the figures equal the tables below. The
commits after c21c430 change documents, run records, CI's steps and
tools/README.rst, and one step of picb_eco1's splice that its layout does not
reach (the ECO's spliced DEF is unchanged, byte for byte).

New in this release are picb and picb_eco1. picb is pic's next full layout
with spare cells (doc/plan.rst, Revision B with spare cells). It has pic's RTL,
constraints, limits, outline, pins and band split, with 102 clusters of 680
spare cells (10,426 um2, starting utilization 54.33% against pic's 53.89%).
The clusters are created before the floorplan sums the area and locked before
the first placement. Their inputs are tied by Metal2 trunks and one Via1 stub,
a pin that the flow draws and holds. Run 23 gave SIGNOFF PASS with its goals,
and every own check passed, the project's spare check and its fault tests
included. picb's spare plan is in flow/spare_clusters.txt.

picb_eco1 makes DROPPED saturate at 0xFFFF as a metal-only ECO on picb's
routed database (doc/plan.rst, picb ECO 1). The RTL, model, register map and
bench change by patches in eco/picb_eco1/. The layout stage binds the change
to eight of picb's spares and routes it on Metal1 to Metal3 in a scratch
session, with every start wire held. Run 24 gave SIGNOFF PASS with its frozen
check (cells, places, tree, ports, outline and every layer from Via3 up kept)
and goals, and every own check passed.

``make handoff`` wrote the views as listed under release 1.5, into the
folders of pic, pic6, pic6_eco1, pic140, picb and picb_eco1, with
pic_spares.txt for picb and picb_eco1. At a release sign-off runs the kit's
main DRC rules only. The extra rules ran and passed on the same layouts in
runs 10, 13, 15, 18, 23 and 24. The lock check has nothing to compare in a
clone, so it ran in the checkout and passed for all six.

Not run: the DRC density rules, chip-level timing of the Liberty views,
capture mode as a timing mode, simulation of the hand-off netlists beyond
sign-off's and the own gate-level checks, the SRAM's cycle time at 140 MHz,
and a metal-only ECO made by a chip team from pic_spares.txt. Nothing was
open.

Release 1.3
===========

Release 1.3 is commit 3eab66c, with pic, pic6, pic6_eco1 and pic140.
``make release`` in a fresh clone of it, with an empty build folder, rebuilt
pic, pic6 and pic140 from the RTL to the hand-off views, made pic6_eco1 from
its patches (its source step applied them to rtl/ as it stands) and pic6's
final database, and ran ``signoff run --release`` on each. All four gave
SIGNOFF PASS with nothing open (29 checks for pic, pic6 and pic140, 30 for
pic6_eco1 with its frozen check and goals), and every own check passed on
each, pic140's variant proofs included (run 21, 73 min 12 s,
runs/21-release.rst). The final DEFs of pic, pic6 and pic6_eco1 are identical
to release 1.2's, and pic140's to run 18's, so the figures equal the tables
below. What ``make signoff`` and ``make release`` need is listed in the
README's Tools section. The run had first on PATH a python3 without the Python
test package.

An earlier make of release 1.3 from 8ed6717 (run 19) passed the same way, but
its timing views counted the project's port drivers into their arcs, as those
of releases 1.0 to 1.2 do. Clock-to-output was up to 0.11 ns too long and
input hold up to 0.36 ns too small at the slow corner (run 20,
runs/20-views-drivers.rst). Take the views of 3eab66c or later. The commits
after 3eab66c add the code-read bench (checks/code_wait_tb.sv, which CI runs
and make release does not) and change documents and run records.

New in this release is pic140, pic at 140 MHz (doc/plan.rst, Speed grade
pic140). Its rtl/ is pic's, unchanged, and three variant files with pic's
module names (variants/pic140/) give the NCO phase loops and the accumulators
faster adders inside their one cycle, each proved equal to pic's module by the
equivalence checker. It keeps pic's outline, pins and band split, and its
floorplan was reviewed before the layout (rows F1 to F8 of
doc/design_review.rst). Run 18 gave SIGNOFF PASS with its goals, and every own
check passed. It closes with +0.659 ns of setup slack where pic's own layout
misses 140 MHz by 0.475 ns.

The views of release 1.3 are as listed under release 1.5, without picb's,
picb_eco1's and picc's. In the release 1.3 run the extra DRC rules and the
lock check were handled as in release 1.4, for its four configurations (runs
17 and 21).

Release 1.2
===========

Release 1.2 is commit 9f1fc98, pic, pic6 and pic6_eco1 (run 16,
runs/16-release.rst), each SIGNOFF PASS with nothing open.

New in this release is pic6_eco1, which adds STATUS.SATURATED, a sticky
saturation flag, to pic6 as a functional ECO made on pic6's signed-off layout
(doc/plan.rst, pic6 ECO 1). The RTL, model, cases and testbench changes are
patches in eco/pic6_eco1/ applied to a copy, and the change to the routed
database is the scripted stage eco/pic6_eco1/layout.tcl. It was reviewed
before its sign-off (rows E1 to E4 of doc/design_review.rst), and run 15 gave
SIGNOFF PASS with its frozen check and goals, and every own check passed.

Release 1.1
===========

Release 1.1 is commit 7d4e604, pic and pic6 (run 14, runs/14-release.rst).
It was the first release that needed no Python test package.

New in this release is pic6, with six replica lanes for receivers that see
more than four strong satellites. It was derived from its own synthesis on an
outline of its own, and its floorplan was reviewed before the layout (rows P1
and P2 of doc/design_review.rst). Run 13 gave SIGNOFF PASS with its goals, and
every own check passed. Its layout rebuilt now is identical to release 1.1's.

Release 1.0
===========

Release 1.0 is commit ca1a80a, pic alone (run 11, runs/11-release.rst). A
fresh clone of it fails ``make release`` on a machine without the Python test
package, which only CI installed. Release 1.1 needs none.

pic is release 1.0, unchanged since. Its netlist and layout rebuilt from the
current RTL are identical to release 1.0's.

Sign-off figures
================

Sign-off times the standard cells with the kit's own Liberty release, which
synthesis and layout read too, and the loop and clock-tree checks agree with
it to the picosecond (runs/08-timing-alignment.rst). The RTL is frozen at
commit 47a8843 with two changes since, one proved equal to it and one that
leaves the four-lane netlist identical (doc/plan.rst). The block is flat, so
flat timing across a hierarchy does not apply.

pic, pic6 and pic6_eco1
-----------------------

pic's figures are from run 10 (commit 2560280), pic6's from run 13 (commit
176ff8c) and pic6_eco1's from run 15 (commit 2bbb8e5). Runs 11 and 14
repeated the first two from clean checkouts, and runs 16 and 19 all three.

.. list-table::
   :header-rows: 1
   :widths: 18 20 21 21 20

   * - Target
     - Specification
     - pic (4 lanes)
     - pic6 (6 lanes)
     - pic6_eco1 (pic6 ECO 1)
   * - Compute clock, slow corner (1.08 V, 125 C)
     - 115 MHz (8.6957 ns), 3% setup uncertainty, 5% OCV
     - setup slack +1.031 ns, TNS 0; worst path the gen_corr[1] carrier NCO,
       phase[0] to phase[30] (runs/10-worst-paths.txt)
     - setup slack +1.073 ns, TNS 0; worst path the gen_lane[0] code NCO,
       phase[0] to phase[30] (runs/13-worst-paths.txt)
     - setup slack +1.073 ns, TNS 0, the same worst path as pic6's; through the
       new cells +3.046 ns in clk (runs/15-eco-paths.txt)
   * - Configuration clock
     - 50 MHz, asynchronous to clk
     - timed, handshake bounded at one clk period
     - the same
     - the same
   * - Hold at the slow and fast corners
     - 50 ps uncertainty
     - +0.271 ns slow, +0.052 ns fast; worst path smp_data[12] into
       u_sample_in/data_q[12] at the fast corner
     - +0.270 ns slow, +0.059 ns fast; worst path smp_data[6] into
       u_sample_in/data_q[6] at the fast corner
     - +0.270 ns slow, +0.061 ns fast; through the new cells +0.067 ns (a new
       scan hop)
   * - Scan shift mode
     - 20 MHz
     - setup +34.50 ns; 8 chains shift intact (make check-scan)
     - setup +34.88 ns; 8 chains shift intact
     - setup +34.66 ns; 8 chains shift intact, two of them 1,481 long
   * - Port budgets
     - 3.5 ns in and 3.9 ns out on the links, 9 ns on the register port
     - met; port register skew 0.132 ns
     - met; port register skew 0.058 ns
     - met; port register skew 0.065 ns
   * - Block interval
     - at most 4,300 cycles
     - 4,214 cycles (workload run), goal met
     - 4,218 cycles (six-lane workload), goal met
     - 4,218 cycles, goal met
   * - Raw-to-residual latency
     - at most 11 cycles
     - 10 cycles, gate-level on the routed netlist (make check-latency)
     - 10 cycles
     - 10 cycles
   * - Single-cycle loops
     - one cycle each in the routed netlist
     - 32 loops, each one cycle, worst slack +1.031 ns, equal to sign-off's
       (make check-loops)
     - 36 loops, each one cycle, worst slack +1.073 ns, equal to
       sign-off's
     - 36 loops, each one cycle, worst slack +1.073 ns
   * - Size
     - about 31,000 cells plus six SRAMs
     - 36,058 synthesized cells (34,604 without buffers and ties)
     - 41,316 synthesized cells (39,718 without buffers and ties)
     - 41,318 synthesized cells; the ECO adds 34 cells to pic6's layout and
       moves none
   * - Outline
     - west edge 1.3 times the north edge
     - 1,407.15 x 1,829.295 um (1.30000), 2,574,092 um2 against the goal of
       at most 2,574,100
     - 1,456.6 x 1,893.58 um (1.30000), 2,758,189 um2 against the goal of at
       most 2,758,200
     - pic6's, unchanged (frozen check), 2,758,189 um2
   * - Starting utilization
     - 54%
     - 53.89%
     - 54.06%
     - pic6's (54.06%)
   * - Layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2
     - no signal wire above Metal5, no TopMetal2 shape in the GDS (make
       check-tm2)
     - the same
     - the same
   * - Static IR drop
     - below 3% per rail
     - 0.063% (0.76 mV), fed at 162 points a rail
     - 0.086% (1.03 mV), fed at 162 (VDD) and 171 (VSS) points
     - 0.086% (1.03 mV), at pic6's feed points
   * - Full scan and clock gating
     - throughout
     - every flop on a chain, 736 inferred and 7 lane clock gates
     - every flop on a chain, 852 inferred and 9 lane clock gates
     - every flop on a chain, the two new flops included
   * - DRC and LVS
     - clean, no waiver
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - Power on the workload
     - reported
     - 36.9 mW at the typical corner
     - 39.7 mW at the typical corner
     - 39.7 mW at the typical corner

pic6_eco1 also has the ECO's own targets, goals of signoff/pic6_eco1.toml
derived in doc/plan.rst (pic6 ECO 1), which run 15 met: no start cell moved
(0), at most 34 cells added (34), no cell removed but fillers (0), and at
most 193 nets routed again (93, which are the 89 that gain or lose a pin,
three held nets released for the router and one held clock net marked as
tapered).

pic140
------

pic140 has pic's targets with the compute clock at 140 MHz. Its figures are
from run 18 (commit 1ec750f), repeated by the release runs 19 and 21, set
against pic's run 10 and, for timing, against pic's run 10 layout timed at
140 MHz (run 17):

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Target
     - Specification
     - pic140
     - pic, for comparison
   * - Compute clock, slow corner
     - 140 MHz (7.1429 ns), 3% setup uncertainty, 5% OCV
     - setup slack +0.659 ns, TNS 0; worst paths the SRAM reads of u_code_cor
       into its read registers (runs/18-worst-paths.txt); every class of run
       17 at +0.96 ns or more (runs/18-classes.txt)
     - run 10 layout at 140 MHz: -0.475 ns, 105 endpoints failing, in the
       NCO loops, accumulators, weight product and code NCO load (run 17)
   * - Single-cycle loops
     - one cycle each in the routed netlist
     - 32 loops, each one cycle at 7.1429 ns, worst register path +1.109 ns
       (a carrier NCO; make check-loops)
     - 32 loops, worst +1.031 ns at 115 MHz
   * - Hold at the slow and fast corners
     - 50 ps uncertainty
     - +0.262 ns slow, +0.085 ns fast; worst path a scan hop in u_estimate_in
       at the fast corner
     - +0.271 ns slow, +0.052 ns fast
   * - Scan shift mode, chains
     - 20 MHz, full scan
     - setup +35.83 ns; 8 chains (1,313 or 1,312 registers and 133) shift
       intact
     - setup +34.50 ns, the same chains
   * - Port budgets, crossing
     - 3.5 ns in and 3.9 ns out on the links, 9 ns on the register port;
       handshake bounded at one clk period
     - met; least link output margin +1.252 ns (scan_out[1]); port register
       skew 0.133 ns; crossing bounded at 7.1429 ns, least +1.990 ns
     - met; least link output margin +2.07 ns at 115 MHz
   * - Macro clock advance
     - planned, stated after derates
     - at least 0.6 ns after derates on each memory's earliest read register
       when the tree is built, 0.60 to 1.14 ns as built (slow), 0.23 to 0.48
       ns (fast); memory inputs +4.556 ns setup (slow), +0.098 ns hold (fast)
     - 0.5 ns plain on the register mean, 0.41 to 0.55 ns derated
   * - Block interval, latency
     - at most 4,300 cycles, at most 11 cycles
     - 4,213 cycles (workload at 7.1429 ns), goal met; 10 cycles (make
       check-latency)
     - 4,214 cycles, 10 cycles
   * - Size
     - about 31,000 cells plus six SRAMs
     - 37,004 synthesized cells (35,676 without buffers and ties), 998,947
       um2 of standard cells routed (+30,417 um2 on pic); 732,887 um2 at the
       floorplan
     - 36,058 synthesized cells, 968,530 um2 of standard cells
   * - Outline and starting utilization
     - west edge 1.3 times the north edge, 54%
     - pic's outline, 1,407.15 x 1,829.295 um (2,574,092 um2 against the
       goal of at most 2,574,100), at 54.20%; pins, pin order and band split
       are pic's
     - 1,407.15 x 1,829.295 um at 53.89%
   * - Static IR drop
     - below 3% per rail
     - 0.090% (1.08 mV), at pic's feed points
     - 0.063% (0.76 mV)
   * - DRC and LVS
     - clean, no waiver
     - 0 markers (main and extra rules), LVS clean
     - 0 markers, LVS clean
   * - Power on the workload
     - reported
     - 45.1 mW at the typical corner, at 140 MHz
     - 36.9 mW at 115 MHz

picb and picb_eco1
------------------

picb and picb_eco1 have pic's targets and limits. picb's figures are from run
23 (commit e199364) and picb_eco1's from run 24 (commit 6021d80), set against
pic's run 10:

.. list-table::
   :header-rows: 1
   :widths: 20 20 21 21 18

   * - Target
     - Specification
     - picb (spares)
     - picb_eco1 (picb ECO 1)
     - pic
   * - Compute clock, slow corner
     - 115 MHz (8.6957 ns), 3% setup uncertainty, 5% OCV
     - setup slack +1.195 ns, TNS 0; worst path a correlator code NCO
       (runs/23-worst-paths.txt)
     - setup slack +1.195 ns, TNS 0, picb's worst path; through the new gates
       +3.313 ns (func) and +43.38 ns (shift) (runs/24-spare-paths.txt)
     - +1.031 ns
   * - Hold at the fast and slow corners
     - 50 ps uncertainty
     - +0.081 ns, +0.280 ns
     - +0.081 ns, +0.280 ns; through the new gates +0.396 ns and +1.153 ns
     - +0.052 ns, +0.271 ns
   * - Spare cells
     - about 1.7% of pic's cell area at most, counted at the floorplan
     - 680 cells in 102 clusters, 10,426 um2; starting utilization 54.33%
       (53.89% without them); each type within 308 to 331 um of every cell
       (runs/23-spares.txt)
     - 8 used (4 NAND4, NOR4, INV, AND2, BUF), 2.6 to 76.7 um from what they
       connect; 672 free
     - none
   * - ECO goals (doc/plan.rst, picb ECO 1)
     - no cell added, removed, moved or resized; nets rerouted at most 41;
       nothing from Via3 up changes
     - not applicable
     - 0 added, removed, moved or resized; 30 nets rerouted; frozen check
       passed with every layer from Via3 up held; Metal1 to Metal3, Via1 and
       Via2 differ (runs/24-gds-layers.txt)
     - not applicable
   * - Scan chains
     - full scan
     - 7 of 1,322 or 1,323 and 135, the 68 spare flops on them; shift intact
     - picb's, unchanged
     - 1,312 or 1,313 and 133
   * - Size
     - about 31,000 cells plus six SRAMs
     - 36,058 synthesized cells, 978,430 um2 of standard cells routed
     - 35,958 cells in the patched RTL's synthesis; picb's cells
     - 36,058, 968,530 um2
   * - Outline
     - pic's, 2,574,092 um2 (goal at most 2,574,100)
     - pic's; abstract equal to pic's (check-views)
     - picb's; abstract equal to picb's
     - 1,407.15 x 1,829.295 um
   * - Static IR drop
     - below 3% per rail
     - 0.067% (0.81 mV)
     - 0.067% (0.81 mV), at picb's feed points
     - 0.063% (0.76 mV)
   * - DRC and LVS
     - clean, no waiver
     - 0 markers (main and extra rules), LVS clean
     - 0 markers (main and extra rules), LVS clean
     - 0 markers, LVS clean
   * - Power on the workload
     - reported
     - 37.4 mW at the typical corner
     - 37.4 mW at the typical corner
     - 36.9 mW

picc
----

picc has pic's targets and limits with the power measurement fixed and a
goal of at most 30.0 mW (signoff/picc.limits.toml). Its figures are from run
28 (commit 106a203), set against picb's run 23:

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Target
     - Specification
     - picc
     - picb
   * - Power on the workload
     - at most 30.0 mW, typical corner, whole run, extracted
     - 27.575 mW, goal met: clock network 7.78, registers 15.69, logic
       3.60, macros 0.49, leakage 0.01 (runs/28-picc.rst)
     - 37.400 mW: 13.87, 19.30, 3.70, 0.52, 0.01
   * - Compute clock, slow corner
     - 115 MHz (8.6957 ns), 3% setup uncertainty, 5% OCV
     - setup slack +1.117 ns, TNS 0; worst path a correlator carrier NCO
       (runs/28-worst-paths.txt)
     - +1.195 ns
   * - Hold at the fast and slow corners
     - 50 ps uncertainty
     - +0.084 ns, +0.250 ns; clock-gate enables at least +2.674 ns setup
       (slow) and +0.143 ns hold (fast)
     - +0.081 ns, +0.280 ns
   * - Scan shift mode, chains
     - 20 MHz, full scan
     - setup +34.65 ns; 7 chains of 1,325 and one of 135 shift intact
     - +34.96 ns; 1,322 or 1,323 and 135
   * - Block interval, latency
     - at most 4,300 cycles, at most 11 cycles
     - 4,214 cycles, goal met; 10 cycles
     - 4,214 cycles, 10 cycles
   * - Clock gates
     - every gate sg13g2_slgcp_1 with its test enable on scan_en
     - 48 in the RTL, 734 inferred; each within its planned count per block
       (make check-gate-monitor)
     - 7 in the RTL, 736 inferred
   * - Clock tree
     - fanout at most 8, clock slew limit
     - 2,118 buffers (257 buf_1, 655 buf_2, 848 buf_4, 303 buf_8, 55
       buf_16), 270,693 um; skew 0.191 ns slow, 0.110 ns fast
     - 3,048 buffers, 280,916 um; 0.218 ns, 0.106 ns
   * - Size
     - about 31,000 cells plus six SRAMs
     - 36,144 synthesized cells, 959,467 um2 of standard cells routed
     - 36,058, 978,430 um2
   * - Outline and starting utilization
     - pic's outline (goal at most 2,574,100 um2), 54% +-0.5%
     - pic's, 2,574,092 um2, abstract equal to pic's; 738,475 um2 at the
       floorplan, 54.44%, spares counted
     - pic's; 735,937 um2, 54.33%
   * - Static IR drop
     - below 3% per rail
     - 0.069% (0.82 mV)
     - 0.067% (0.81 mV)
   * - DRC and LVS
     - clean, no waiver
     - 0 markers, LVS clean
     - 0 markers, LVS clean

picw
----

picw has picc's targets and limits with the landscape slot's die area of at
most 2,600,000 um2 (signoff/picw.limits.toml). Its figures are from run 31
(commit 4891ec1), set against picc's run 28:

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Target
     - Specification
     - picw
     - picc
   * - Outline and starting utilization
     - north edge 1.5 times the west edge, at most 2,600,000 um2, 54%
       +-0.5%
     - 1,973.55 x 1,315.70 um, 2,596,600 um2, goal met; abstract held to
       flow/picw.pins and the floorplan's die; 738,475 um2 at the
       floorplan, 54.02%, spares counted
     - pic's, 2,574,092 um2; 54.44%
   * - Pins
     - links on the north edge, samples, estimates, results from west to
       east, LSB first; register port, clocks, resets and test pins on the
       west edge
     - as specified, from flow/picw.pins; nothing on the south and east
       edges
     - links on the west edge, the rest on the north edge
   * - Power on the workload
     - at most 30.0 mW, typical corner, whole run, extracted
     - 27.738 mW, goal met: clock network 7.86, registers 15.69, logic
       3.68, macros 0.49, leakage 0.01 (runs/31-picw.rst)
     - 27.575 mW
   * - Compute clock, slow corner
     - 115 MHz (8.6957 ns), 3% setup uncertainty, 5% OCV
     - setup slack +1.208 ns, TNS 0; worst path a replica lane's carrier NCO
       (runs/31-worst-paths.txt)
     - +1.117 ns
   * - Hold at the fast and slow corners
     - 50 ps uncertainty
     - +0.058 ns, +0.288 ns
     - +0.084 ns, +0.250 ns
   * - Scan shift mode, chains
     - 20 MHz, full scan
     - setup +34.59 ns; 7 chains of 1,325 and one of 135 shift intact
     - +34.65 ns; the same chains
   * - Block interval, latency
     - at most 4,300 cycles, at most 11 cycles
     - 4,214 cycles, goal met; 10 cycles
     - 4,214 cycles, 10 cycles
   * - Clock tree
     - fanout at most 8, clock slew limit
     - 2,164 buffers, 273,084 um; skew 0.184 ns slow, 0.104 ns fast
     - 2,118 buffers, 270,693 um; 0.191 ns, 0.110 ns
   * - Size
     - about 31,000 cells plus six SRAMs
     - 36,144 synthesized cells (picc's netlist), 961,574 um2 of standard
       cells routed
     - 36,144, 959,467 um2
   * - Spare cells
     - picb's 680 cells in 102 clusters
     - the same clusters at picw's own sites, largest distances 282 to 319
       um by type
     - picb's sites, 308 to 331 um (run 23)
   * - Static IR drop
     - below 3% per rail
     - 0.070% (0.84 mV)
     - 0.069% (0.82 mV)
   * - DRC and LVS
     - clean, no waiver
     - 0 markers, LVS clean
     - 0 markers, LVS clean

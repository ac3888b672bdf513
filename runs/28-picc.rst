picc: low-power layout and whole sign-off
=========================================

Run 28 was ``make CONFIG=picc signoff SIGNOFF_FLAGS=--record`` at commit
106a203. make built picb ECO 1's patched copy, synthesized it with the
variant files of designs/picc.json, laid it out on pic's outline with
flow/picc.tcl (picb's spares, the tree for power, the read registers at the
macro pins) and built the GDS, the hand-off views with the spare inventory
and the picture. Sign-off gave SIGNOFF PASS with 29 checks passed and its
three goals met: power 27.575 mW (at most 30.0), block interval 4,214 cycles
(at most 4,300) and die area 2,574,092 um2. Every own check passed
(runs/28-signoff-excerpt.txt).

How the layout got there
------------------------

Each row is a layout of the committed flow at the time, with sign-off's
power, slack and electrical groups run alone on it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Layout
     - Power mW
     - Setup, hold
     - What it showed
   * - the gates of levers 1 to 3, picb's tree settings (commit 352ad5d)
     - 29.682
     - +1.163, +0.055 ns
     - levers 1 to 3 saved 7.72 mW against 8.31 budgeted; the correlator
       lanes' code windows had an open test enable (found by the gate
       monitor); u_raw0's read-data pin A_DOUT[1] drove 67.7 fF against
       the macro's 64 fF
   * - the tree for power of flow/picc.tcl (working tree of 106a203 without
       the read registers at the pins)
     - 27.723
     - +1.205, +0.072 ns
     - the tree saved 1.96 mW; A_DOUT[0] of u_raw0 still drove 73.0 fF, its
       read register 390 um away
   * - read registers at the macro pins, data flops of the residual buffers
       on their own gates (this run)
     - 27.575
     - +1.117, +0.084 ns
     - every check passes

Power before and after
----------------------

Both from sign-off's own per-instance table and activity, grouped by
runs/power/breakdown.py (runs/power/picb/ and runs/power/picc/); picb is run
23.

=====================  ==========  ==========  ========
Group                  picb mW     picc mW     Change
=====================  ==========  ==========  ========
Clock network          13.865      7.783       -6.082
Registers              19.304      15.694      -3.610
Combinational          3.696       3.597       -0.099
Macros                 0.521       0.488       -0.033
Leakage                0.014       0.013       -0.001
Total                  37.400      27.575      -9.825
=====================  ==========  ==========  ========

By unit, with tree buffers and gates charged to the registers below them:

=================================  ==========  ==========  ========
Unit                               picb mW     picc mW     Change
=================================  ==========  ==========  ========
Correlator lanes (3)               14.989      13.896      -1.093
Replica lanes (4)                  4.922       2.404       -2.518
Estimate receiver                  4.323       1.238       -3.085
Combiner                           2.293       0.757       -1.536
Canceller                          1.813       0.798       -1.015
Code readers (2)                   1.842       1.703       -0.139
Buffer macros, read registers      1.415       1.441       +0.026
Register bank and port             0.997       0.937       -0.060
Result path                        0.965       0.878       -0.087
Sample receiver                    0.853       0.799       -0.054
Correlator sequencer               0.825       0.774       -0.051
Code memories, read registers      0.823       0.816       -0.007
Spare flops                        0.657       0.563       -0.094
Top-level logic, synchronizers     0.684       0.569       -0.115
=================================  ==========  ==========  ========

By lever, from the layouts above: levers 1 to 3 (the gates) took 37.40 to
29.68 mW with picb's tree settings, 7.72 mW against the 8.31 mW budgeted in
run 27; lever 4 (the tree) took 1.96 mW more, against about 1.0 mW
budgeted; the read registers and the data gates 0.15 mW. The replica lanes
and the combiner came close to their budget (2.52 and 1.54 mW against 2.28
and 1.77), the estimate receiver beat it (3.09 against 3.05), and the
correlator lanes, not in the budget, lost 1.09 mW to the tree and their
window gates.

Gates
-----

Each explicit gate's open fraction on the workload run (from sign-off's
activity; the gate monitor's counts by block are in the own checks):

========================================  ============  ===============
Gate                                      Open fraction Registers below
========================================  ============  ===============
replica lane NCO (each lane)              0.178         158
replica lane stages 1 to 4 (each lane)    0.178         17, 16, 52, 34
replica lane window words                 0.001         133
combiner stages 1 to 5                    0.178         144, 76, 40, 26, 20
canceller select, diff, sat               0.178         8, 32, 26
canceller pair, pack                      0.089         16, 41
canceller memory0, memory1 (address)      0.222         9 each
canceller data0, data1                    0.044         32 each
estimate receiver queue                   0.009         256
estimate receiver band1, band2            0.002, 0.006  64 each
estimate receiver staging                 0.008         2,336 (with 324 field gates)
correlator lane gate (each lane)          0.744         739
correlator window words (each lane)       0.004         133
========================================  ============  ===============

runs/power/picc/gates.tsv lists all 782 gates, the synthesis's included.
The enable of every gate is timed as a clock-gating check: at the slow
corner the least setup slack is +2.674 ns (u_estimate_in/u_gate_band1), at
the fast corner the least hold slack +0.143 ns (an inferred gate of
u_result_out), all 782 positive (runs/power/gate_checks.tcl on the hand-off
views).

Clock tree
----------

=============================  =====================  =====================
Figure                         picb (run 23)          picc
=============================  =====================  =====================
Tree buffers                   3,048: 58 buf_16,      2,118: 55 buf_16,
                               333 buf_8, 2,657 buf_4 303 buf_8, 848 buf_4,
                                                      655 buf_2, 257 buf_1
Clock gates                    743                    782
Clock nets, routed wire        3,793, 280,916 um      2,902, 270,693 um
Clock network power            13.87 mW               7.78 mW
Register skew, slow / fast     0.218 / 0.106 ns       0.191 / 0.110 ns
Mean insertion, slow / fast    1.718 / 0.722 ns       1.815 / 0.775 ns
Macro lead on the mean, slow   0.619 to 0.698 ns      0.564 to 0.795 ns
=============================  =====================  =====================

Buffers and wire from runs/power/tree.py on the final DEFs, skew, insertion
and leads from the clock-tree check. Every clock net drives at most 8 pins,
and sign-off's electrical group passed the clock slew limit at every corner.

Timing, area, power grid
------------------------

========================  =========  =========  =========
Slack (ns)                slow       typical    fast
========================  =========  =========  =========
setup, func               +1.117     +3.190     +3.702
hold, func                +0.250     +0.155     +0.084
setup, shift              +34.655    +36.027    +36.829
hold, shift               +0.250     +0.155     +0.084
========================  =========  =========  =========

The worst setup path is a correlator carrier NCO (runs/28-worst-paths.txt),
the worst hold path smp_data[23] into its port register at the fast corner.
Synthesis gave 36,144 cells; the routed block has 959,467 um2 of standard
cells (picb 978,430), fewer tree and hold buffers making up for the gates.
At the floorplan the cells take 738,475 um2, a starting utilization of
54.44% (picb 735,937 um2, 54.33%), +2,538 um2 against picb and inside the
band's top of +4,004 um2. Static IR drop is 0.069% (0.82 mV). DRC 0
markers, LVS clean.

Function, coverage, mutants
---------------------------

The bench's twelve runs (picb ECO 1's, with the dropped run) passed on the
RTL and both netlists. Coverage is 99.29% of lines and 98.68% of branches;
the lines not covered are the code window's stale-return paths, as in picb.
Mutants: 27 of 30 and 17 of 20 caught, with the same five survivors as picb
(tb/README.rst lists them), now at the variant files' lines; no new one.
The latency check measured 10 cycles, and the scan shift check passed 96
bits through each of the eight chains (seven of 1,325 and 135).

Lock
----

``signoff run --only lock`` passed for all seven configurations in the
checkout (pic, pic6, pic6_eco1, pic140, picb, picb_eco1 and picc).

Not run: the DRC density rules, chip-level timing of the views, capture mode
as a timing mode, and the power of any workload but the locked one.

runs/power/gate_checks.tcl wrote the gate table of each corner
(runs/power/picc/gate_checks_slow.tsv, gate_checks_fast.tsv); run on the
same views with a clock period of 2.5 ns it fails, with the band gate's
setup at -3.336 ns.

pic140: layout and whole sign-off at 140 MHz
============================================

Run 18 was ``make CONFIG=pic140 signoff SIGNOFF_FLAGS=--record`` at commit
1ec750f. make synthesized pic's RTL with the three variant files of
designs/pic140.json, laid it out on pic's outline with flow/pic140.tcl on top
of pic's settings, and built the GDS and the hand-off views. Sign-off gave
SIGNOFF PASS with 29 checks passed, the goals included (block interval 4,213
cycles, die area 2,574,092 um2), and every own check passed, with the proofs
of the variant files and their fault test (runs/18-signoff-excerpt.txt).

How the layout got there
------------------------

Five layouts led to this one, each judged by sign-off's timing
(``--only timing``) before the whole run. Layout is fast on this block (under
a minute from synthesis to the final database at eight threads), so each
trial went to the end.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Layout
     - Worst setup, hold (fast)
     - What it showed
   * - pic's RTL synthesized for 140 MHz (run 17)
     - +0.031 ns, +0.074 ns
     - synthesis alone closes the grade, by a margin too thin to carry
   * - first variants, every adder term kept
     - +0.260 ns, +0.080 ns
     - NCO loops +1.100, accumulators +1.469; 739,058 um2 of cells (54.46%),
       and 61 cells driving nothing, which the hand-off extraction found
   * - variants keeping only used node terms
     - +0.290 ns, +0.077 ns
     - 732,887 um2 (54.20%); reviewed as rows F1 to F8 of
       doc/design_review.rst: the SRAM read the least slack, u_code_rep's
       lead 0.374 ns after derates, the 256-word read registers up to 403 um
       from their pins
   * - lead 0.6 ns after derates, read registers locked at the pins
     - +0.569 ns, +0.084 ns
     - SIGNOFF PASS, but the views check found the west pins 1.4 um off
       pic's, since the bands were split from pic140's own netlist
   * - pic's band split kept
     - +0.616 ns, +0.081 ns
     - one clock driver with nine loads, where a macro had joined a tree net
       already at the fanout limit (electrical check)
   * - macro hook-up past full tree nets (this run)
     - +0.659 ns, +0.085 ns
     - every check passes

Before and after by class
-------------------------

runs/18-classes.txt sets pic140 against pic's run 10 layout timed at 140 MHz
(run 17). Every class that failed there now has at least 0.96 ns:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Class, worst setup slack at the slow corner
     - pic's run 10 layout at 140 MHz
     - pic140, run 18
   * - NCO phase loops
     - -0.475 ns (88 failing)
     - +1.079 ns
   * - Accumulate-and-dump
     - -0.258 ns (8)
     - +1.323 ns
   * - SRAM read data
     - +0.193 ns
     - +0.659 ns
   * - SRAM inputs
     - +4.090 ns
     - +4.556 ns
   * - Pipelined arithmetic
     - -0.168 ns (4)
     - +0.969 ns
   * - Control and sequencing
     - -0.143 ns (5)
     - +1.004 ns
   * - Link and test ports
     - +1.004 ns
     - +1.252 ns
   * - Handshake crossing
     - +2.160 ns
     - +1.990 ns

The worst endpoints are now the SRAM reads of u_code_cor (+0.659 ns) and
u_code_rep (runs/18-worst-paths.txt). The loop report (runs/18-loops.txt)
finds all 32 single-cycle loops one cycle long, the worst register path
+1.109 ns (a carrier NCO) and the worst bit on its own path +1.865 ns (a
code NCO). Hold is +0.262 ns at the slow corner and +0.085 ns at the fast
one (u_estimate_in's weak staging, a scan hop), shift setup +35.83 ns.

Clocks and memories
-------------------

runs/18-clock-tree.txt gives the tree. The registers of clk arrive at
1.854 ns on average at the slow corner with 0.240 ns of skew (pic 0.221 ns),
and 0.825 ns with 0.150 ns at the fast corner. The memories are clocked
0.82 to 1.23 ns ahead of the register mean at the slow corner, and 0.60 to
1.14 ns ahead of their earliest read register after the derates (u_raw0
lowest, 4 ps under the 0.6 ns target after the clock nets were repaired);
at the fast corner 0.23 to 0.48 ns after the derates. Every memory input has
at least +4.556 ns of setup at the slow corner and +0.098 ns of hold at the
fast one (u_raw0's A_DIN[9]); +0.262 ns at the slow one. The read registers
stand 27.7 to 33.6 um from their A_DOUT pins, against up to 421.5 um in pic
(runs/18-read-registers.txt).

Area and power
--------------

Synthesis gives 37,004 cells, 35,676 without buffers and ties (pic 36,058
and 34,604), and 732,887 um2 enter the floorplan (54.20% of pic's core). The
routed block has 998,947 um2 of standard cells (pic 968,530 um2, +3.1%).
Power on the workload at the typical corner is 45.08 mW at 140 MHz, against
36.9 mW at 115 MHz: 16.7 mW in the clock network and 22.9 mW in the
registers. The static drop is 0.090% (1.08 mV) on VDD at pic's feed points.

The picture is runs/pic140.png. DRC (the kit's main and extra rules) has no
marker, and LVS is clean. The views check holds pic140's LEF class, size and
pins, its pin-order file and its DEF outline and pins to pic's views
(runs/18-views-check.txt).

What was not run: the DRC density rules, capture mode as a timing mode, and
chip-level timing of the Liberty views. The SRAM cycle time at 7.1429 ns is
not checked (row F5).

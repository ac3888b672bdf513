picb: layout with spare cells and whole sign-off
===============================================

Run 23 was ``make CONFIG=picb signoff SIGNOFF_FLAGS=--record`` at commit
e199364. make synthesized pic's RTL, laid it out on pic's outline with
flow/picb.tcl on top of pic's settings, which adds the 102 spare clusters of
flow/spare_clusters.txt, and built the GDS and the hand-off views with the
spare inventory. Sign-off gave SIGNOFF PASS with 29 checks passed, the goals
included (block interval 4,214 cycles, die area 2,574,092 um2), and every own
check passed: floorplan, reset X, latency, scan shift through all eight
chains, loops, TopMetal2, clock tree, views (15 items, the abstract equal to
pic's) with their fault tests, and the spare check with its 15 fault tests
(runs/23-signoff-excerpt.txt). check-loops and check-clock-tree first failed
on the spare gates' free outputs, which the hand-off SPEF cannot annotate;
after the fix in commit 81ce31c they, and the checks behind them, passed on
the same layout.

How the layout got there
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Layout
     - Worst setup, hold (fast)
     - What it showed
   * - 68 clusters of two kinds, tie trunks 0.55 um inside the rows (commit
       55fbf5f)
     - +0.823 ns (flow), SIGNOFF PASS
     - a trial of the ECO stage could not reach the AND2's A input: the
       trunks covered pins (row B1 of doc/design_review.rst)
   * - trunks on the rails, clusters between the straps, three kinds, 102
       clusters (commit f00550b)
     - +0.855 ns (flow), SIGNOFF PASS
     - the new spare check found every spare flop's reset pin on a tie-high
       net: the flow had taken the reset net that most registers share, and
       registers without a reset share tie nets
   * - reset pins on the root that the registers' resets trace back to
       (this run)
     - +1.195 ns, +0.081 ns
     - every check passes

Sign-off, which does not trace resets of registers that no output reads,
passed the second layout; the spare check now fails on it.

Floorplan with and without the spares
-------------------------------------

From build/picb/layout/spares_floorplan.txt and floorplan.txt. The clusters
are created before the area is summed, so they count in the starting
utilization, and the floorplan check passed on the placed database:

=====================================  ==============  ==============
Figure                                 without spares  with spares
=====================================  ==============  ==============
standard cells at the floorplan, um2   725,511.4       735,937.0
starting utilization                   53.89%          54.33%
=====================================  ==============  ==============

The band ends at 54.5%, so 4,004 um2 are left. Each cluster moved at most
28 um from its planned corner to a free row clear of the straps
(runs/23-spares.txt lists the offsets).

Spares
------

680 cells in 102 clusters, 10,425.5 um2 (runs/23-spares.txt, written by the
spare check): 68 NAND4, 68 scan flops, 102 each of the tie cells and 34 each
of NOR4, INV, NAND2, NOR2, AND2, OR2, AOI21, MUX2, XOR2 and BUF (drive 8).
Every tied input is a leaf of its cluster's tie net, no tie shape is above
Metal2, and every free output drives nothing. The farthest standard cell from
the nearest spare of a type is 308 to 331 um away (Manhattan), always at the
east edge beside a memory (u_res1 and u_code_cor) or at the west edge. The
spare flops are on the chains: seven clk chains of 1,322 or 1,323 registers
and the cfg_clk chain of 135 (pic: 1,312 or 1,313, and 133), and scan shift
passed through all of them.

Results against pic
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - picb, run 23
     - pic, run 10
   * - Setup slack, slow corner
     - +1.195 ns, a correlator code NCO (runs/23-worst-paths.txt)
     - +1.031 ns, a correlator carrier NCO
   * - Hold slack, fast and slow corner
     - +0.081 ns, +0.280 ns
     - +0.052 ns, +0.271 ns
   * - Scan shift setup
     - +34.96 ns
     - +34.50 ns
   * - clk register skew, slow corner
     - 0.218 ns
     - 0.221 ns
   * - Standard-cell area routed
     - 978,430 um2 (+9,900 um2)
     - 968,530 um2
   * - Power on the workload, typical corner
     - 37.4 mW
     - 36.9 mW
   * - Static IR drop
     - 0.067% (0.81 mV)
     - 0.063% (0.76 mV)
   * - Coverage, mutants
     - 99.28% lines, 98.86% branches; 27 of 30 and 17 of 20, the same five
       survivors as pic
     - the same
   * - DRC, LVS
     - 0 markers (main and extra rules), clean
     - 0 markers, clean

Power is 0.5 mW above pic's, with 68 more flops on the clock tree. Timing
differs from pic's as any new layout of the same netlist does.

Not run: the DRC density rules, and a chip-level check of the views.

pic6 ECO 1: layout change and whole sign-off
============================================

Run 15 was ``make CONFIG=pic6_eco1 signoff SIGNOFF_FLAGS=--record`` at commit
2bbb8e5, with the goal on nets routed again at 193 (committed in 9f1fc98
with the run's figures). pic6's final DEF, which make had rebuilt from
release 1.1's files after this ECO's Makefile changes, is identical byte for
byte to release 1.1's. make synthesized the patched copy, ran
eco/pic6_eco1/layout.tcl on pic6's final database, and built the GDS and the
hand-off views. Sign-off gave SIGNOFF PASS with 30
checks passed, the frozen check and all six goals included, and every own
check passed (runs/15-signoff-excerpt.txt).

The change
----------

tools/eco_diff.py found two new registers, u_combiner/clamped and
u_regs/status[4], and one changed next state, u_regs/read_data[4]; the other
35,344 compare points of the two syntheses were proved equal
(runs/15-eco-diff.txt). The layout script built that change from 34 kit
cells, as doc/plan.rst derives it: 20 in the combiner (the clamp test of
both channels and the flop) and 14 in the registers (the start of a STATUS
access, the read of bit 4 and the flop). It took 62 fillers out from under
them and put 57 new fillers into what was left of the gaps. No start cell
moved or went. The flop of the combiner is on clknet_leaf_105_clk and chain
4, the STATUS flop on clknet_leaf_334_clk and chain 1, each chain now 1,481
registers long.

The router took 34 new nets and the 55 start nets that gained or lost a pin.
Every other routed net was held as fixed wiring. Two Metal1 spacing faults
remained after the first pass, next to the address flops of u_reg_port. The
script released the three held nets there (u_reg_port/_157_, net5683,
net6654), and when one fault stayed, routed the start net _0358_
(held_addr[10]) anew, after which the route was clean. The router's report
of its first pass also lists 425,987 cut shorts where held wires meet the
pins they end on; those come from handing held wires over as fixed wiring,
and the check of the finished database, with every wire given back, found
no fault. The router's last pass also marked one segment of a held clock
net, clknet_0_gen_corr_2__u_corr__0002_, as tapered, where held_we's
extended wire runs on the next Metal4 track. Sign-off's frozen check counts
93 nets routed again: 89 + 3 + 1.

The first tries of the script led to this one. Legalizing the new cells with
the detailed placer and routing without holding anything gave 108 nets
routed again, since the router moved 19 neighbours aside. Holding every
other net then left pins of new cells with no access where start wires ran
over them, which the placement now avoids (no Metal1 or Metal2 wire within
0.6 um of a new pin). Drawing the held clock nets wider by their rule's
spacing released 156 nets and was dropped. A repair round at the flow's
hold margin of 0.1 ns put in a hold buffer for a new scan hop 2 ps short of
the margin and six tie cells for the macros, so the round now aims at
sign-off's own hold bar.

.. list-table::
   :header-rows: 1

   * - Figure
     - pic6 (run 13)
     - pic6_eco1 (run 15)
   * - setup slack, func, slow (ns)
     - +1.0725
     - +1.0725
   * - hold slack, func, slow and fast (ns)
     - +0.2702, +0.0585
     - +0.2702, +0.0608
   * - setup slack, shift, slow (ns)
     - +34.881
     - +34.661
   * - clk register skew, slow and fast (ns, check-clock-tree)
     - 0.161, 0.108
     - 0.161, 0.108
   * - cells added, moved, removed (sign-off's frozen check)
     -
     - 34, 0, 0 (fillers aside: 62 out, 57 in)
   * - nets routed again
     -
     - 93
   * - synthesized cells
     - 41,316
     - 41,318
   * - cell area (um2)
     - 1,113,560
     - 1,114,016
   * - signal wire (mm)
     - 2,990
     - 2,996
   * - power on the workload, typical (mW)
     - 39.72
     - 39.74
   * - IR drop, VDD (mV)
     - 1.03
     - 1.03
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - scan chains (registers)
     - 7 x 1,479 to 1,480 on clk, 133 on cfg_clk
     - 1,481 on chains 1 and 4, otherwise as pic6

The worst paths of the block are pic6's, the NCO carry chains at +1.073 ns
and the sample inputs at the fast corner (runs/15-worst-paths.txt). Through
the new cells the worst setup path in clk runs from the configuration reset
synchronizer through read_data[4]'s old next state and the new OR gate
(+3.046 ns), the worst overall is the held address of a STATUS write into
status[4], a cfg_clk to clk crossing under its one-period bound (+2.873 ns),
and the clamp test itself has +6.297 ns. The worst hold path through them is
the new scan hop into status[4], +0.067 ns at the fast corner, just above the
block's worst (runs/15-eco-paths.txt, timed on the hand-off views as the
loop check times them).

Own checks: the floorplan check on the final database (chains 1,480, 1,481,
1,480, 1,480, 1,481, 1,480, 1,479 and 133), reset X with STATUS read as
exactly 0x0000_0004 after both resets, latency 10 cycles, the scan shift
through all eight chains, 36 loops at +1.073 ns at worst (runs/15-loops.txt),
no TopMetal2, the clock tree (runs/15-clock-tree.txt), the views check with
the start's abstract kept (runs/15-views-check.txt), its fault tests, and
the netlist change. Function on the patched copy: bench 12 of 12 in 7.1 s,
coverage 99.64% of lines and 99.24% of branches with none of the new logic
unreached, mutants 27 of 30 and 17 of 20, the same five survivors as pic6.

Not run: the DRC density rules, chip-level timing of the Liberty views,
capture mode as a timing mode, and the ECO bench's fault copies under
sign-off (they were run in the bench's own builds). The testbench sees the
rise of SATURATED only through the ports; the exact cycle rests on the RTL
patch's two assertions.

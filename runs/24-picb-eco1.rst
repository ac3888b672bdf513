picb_eco1: metal-only ECO on picb's spares and whole sign-off
=============================================================

Run 24 was ``make CONFIG=picb_eco1 signoff SIGNOFF_FLAGS=--record`` at commit
6021d80. make applied eco/picb_eco1's patches to a copy of the sources,
synthesized it, and ran the ECO's four layout steps on picb's final database
of run 23: layout.tcl bound the change to eight spares and moved the
connections, route.tcl routed the 17 branches of start nets and the 8 new
nets on Metal2 and Metal3 in a scratch session, splice.py joined them to the
patched DEF and cut the 26 pins that nets lost, and final.tcl read the result
back (no router violation). Sign-off gave SIGNOFF PASS with 30 checks passed, the frozen check and
the goals included, and every own check passed (runs/24-signoff-excerpt.txt).

How the stage got there
-----------------------

The stage was tried on four builds of picb before this run. Each fault it met
is now handled by the scripts:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Now
   * - The first picb's tie trunks covered the AND2's input
     - trunks over the rails (row B1 of doc/design_review.rst)
   * - A branch that met its net next to the net's own unheld metal left a
       gap under the spacing rule there, and another branch was routed over
       a piece left unheld
     - the net stays held beside the joint, the router's shorts of a branch
       with its own net are left out of its count, and splice.py closes the
       gaps it finds
   * - A Via2 stacked on a cut Via1 shorted the new enable at a clock-gate
       pin
     - such a Via2 goes with the cut, its Metal3 pad kept
   * - The old enable on the AND2's input alone broke the antenna rule
       (ratio 210 against 200, in sign-off)
     - a spare buffer takes it to the AND2
   * - A branch joined a piece of the old enable that the cuts had left
       floating, and the extraction left the buffer's input unannotated
     - branches join only shapes that still reach the net's driver, and each
       branch path starts at a vertex of its net

The spares
----------

From build/picb_eco1/layout/eco_spares.txt, and the worst paths through each
spare's output from runs/24-spare-paths.txt (slow corner for setup, fast for
hold, functional mode; the shift mode's are in the file):

=====================  =======  ==================  ========  ========
Spare                  Type     Distance to loads   Setup     Hold
=====================  =======  ==================  ========  ========
spare_c042_nand4_0     NAND4    76.3 um             +6.210    +0.396
spare_c042_nand4_1     NAND4    51.1 um             +6.241    +0.405
spare_c090_nand4_0     NAND4    62.3 um             +6.281    +0.444
spare_c090_nand4_1     NAND4    76.7 um             +6.342    +0.446
spare_c090_nor4_0      NOR4     14.3 um             +6.210    +0.396
spare_c090_inv_0       INV      2.6 um              +6.210    +0.396
spare_c043_and2_0      AND2     35.3 um             +3.313    +0.396
spare_c044_buf_0       BUF      25.3 um             +3.313    +0.811
=====================  =======  ==================  ========  ========

The new path ends at the two clock gates' enable pins. Its worst setup slack
is +3.313 ns at the slow corner in the functional mode (+6.477 ns fast) and
+43.38 ns in the shift mode; its worst hold slack is +0.396 ns at the fast
corner and +1.153 ns at the slow one, in both modes.

Masks
-----

runs/24-gds-layers.txt compares the GDS of picb (run 23) and picb_eco1 layer
by layer. The layers that differ are Metal1 (the Metal1 of new Via1 only,
drawn inside the via cells), Via1, Metal2, Via2 and Metal3; every other layer,
and every cell, is the same. The masks to order are those five.

Goals and frozen check
----------------------

Sign-off's frozen check compared the final DEF with picb's (run 23) and
passed all 15 items: base layers (the same cells in the same places, fill
too), placement, clock tree, ports, pins, pin order, outline, and the layers
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 held.
The goals of doc/plan.rst were met: 0 cells added, removed, moved or resized,
and 30 nets rerouted against the bound of 41 (the 16 count nets, the old
enable, the 8 new nets and 5 tie nets of the 4 clusters used).

Timing, power and the rest equal picb's to the digit shown: setup +1.195 ns
and hold +0.081 ns (fast) and +0.280 ns (slow), scan shift +34.96 ns, power on
the workload 37.4 mW, IR drop 0.067%, DRC 0 (main and extra rules), LVS
clean. Equivalence proved the final netlist equal to the patched RTL's
synthesis (35,958 cells) and the RTL check passed on the patched RTL.
Coverage 99.28% of lines and 98.87% of branches; mutants 27 of 30 and 17 of
20 caught, with the same five survivors as pic and picb. No mutant of the draw is on
the patched counter.

Not run: the DRC density rules, and a check of the views at the chip.

Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 847141a with an empty build
folder. It rebuilt synthesis, floorplan, placement, clock tree, routing, the
post-route round, the GDS, the hand-off views and the pictures, checked that
the committed feed points of the IR analysis match the new layout, ran the
whole sign-off and then the project's own checks. Sign-off gave SIGNOFF PASS
with 30 checks passed, the record check among them, and every own check
passed (runs/05-signoff-excerpt.txt). The build took about five minutes and
the sign-off 25, most of it DRC.

The rebuilt layout is the same as that of run 04. Every figure held against
runs/signoff.csv, the loop table is identical to runs/04-loops.txt, and the
setup, hold, area, power and block-interval figures agree to the last digit.
The only change of the run is the IR analysis, which is now fed at 162 points
for each rail, 200 um apart on every TopMetal1 strap:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - IR feed
     - whole TopMetal1 pin shapes
     - 162 points a rail
   * - static IR drop
     - 0.709 mV, 0.059%
     - 0.766 mV, 0.064%

Nothing failed, and nothing was left out. The checks that sign-off marks as
not applicable are the frozen comparison (no ECO), rebuilt views (none are
committed), levels (the block is flat) and faults (no project-specific fault
is listed).

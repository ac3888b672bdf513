Release 1.0
===========

``make release`` was run in a fresh clone of commit ca1a80a with an empty
build folder. It rebuilt synthesis, the layout, the GDS, the hand-off views
and the pictures, checked the committed IR feed points against the new
layout, and ran ``signoff run signoff/pic.toml --release`` and then the
project's own checks. The whole run took 18 minutes.

Sign-off gave SIGNOFF PASS with 30 checks passed, goals and record among them
(18 of 18 figures within
2% of runs/signoff.csv), and nothing open. Frozen, rebuilt, levels and faults
had nothing to judge. At a release of over 10,000 cells sign-off runs the
kit's main DRC rules only and leaves out the extra ones; the extra rules ran
and passed on the same layout in run 10. Density was not checked in either
run. Every own check passed, check-views with its 14 items and its six fault
tests included (runs/11-release-excerpt.txt, 11-views-check.txt).

The layout is the same as that of run 10. The figures agree to the last digit
(setup +1.031 ns at the slow corner, hold +0.052 ns at the fast corner, power
36.92 mW, cell area 968,530 um2), and the hand-off views of both builds are
byte for byte equal but for the dates in the SPEF and GDS headers.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff/
     - Checked by
   * - GDS
     - pic.gds
     - sign-off drc and lvs (its own copy), check-views gds, check-tm2
   * - LEF, DEF, pin order
     - pic.lef, pic.def, pic.pins
     - check-views lef-macro, pin-names, pin-sides, pin-directions
   * - Netlist
     - pic.v
     - check-views pin-names, spef-names, sdc-func; the loop and
       clock-tree checks time it
   * - Liberty, slow and fast
     - pic_slow.lib, pic_fast.lib
     - check-views liberty-parse, liberty-arcs, liberty-clocks,
       liberty-corner, port-budgets
   * - SPEF, slow and fast
     - pic_slow.spef, pic_fast.spef
     - check-views spef-names, spef-corner; the loop and clock-tree checks
       read them and agree with sign-off
   * - SDC, func and shift
     - pic_func.sdc, pic_shift.sdc
     - check-views sdc-func, sdc-shift

Not run: sign-off's density rules, a timing run of the Liberty views in a
chip-level context, and any simulation of the hand-off netlist beyond what
sign-off's gatesim and the own gate-level checks do on the final netlist.

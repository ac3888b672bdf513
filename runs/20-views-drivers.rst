Run 20: timing views without the port drivers
=============================================

The hand-off Liberty views are written by the timer's timing-model writer,
one corner a session. The writer counts a driver set on a port into every arc
of that port. constraints/common.sdc leaves its set_driving_cell lines out
when PIC_VIEW_CORNER is set, but flow/views.tcl, which writes the views since
commit 21dea1d, no longer set it. Every view of releases 1.0 to 1.2 and of
run 19 was therefore written with an sg13g2_buf_8 ahead of clk and cfg_clk
and an sg13g2_buf_2 ahead of each data input, and pic_func.sdc and
pic_shift.sdc carried those set_driving_cell lines, although
doc/integration.rst said that the drivers were left to the chip.

Change (commit e2bb60b):

- flow/views.tcl sets PIC_VIEW_CORNER to the session's corner before it
  reads the constraints, so no driver is set when the views and the SDC files
  are written.
- checks/views.py fails an SDC view that holds set_driving_cell or
  set_input_transition (items sdc-func and sdc-shift), and
  checks/test_views.py has an eighth fault test that adds one such line to
  pic_func.sdc and must see the item fail.

What was run, in the checkout at that commit, on the layouts of runs 10, 13,
15 and 18 (the final DEFs of pic, pic6 and pic6_eco1 rebuilt identical to
release 1.2's):

- checks/views.py on pic's old views: sdc-func and sdc-shift FAIL on the
  set_driving_cell lines, the other 12 items PASS
  (runs/20-views-check.txt). This is the check seen to fail on a bad input.
- ``make CONFIG=NAME handoff`` for pic, pic6, pic6_eco1 and pic140, then
  ``make CONFIG=NAME check-views check-views-faults``: PASS on all four (14
  items for pic and pic6, 15 with abstract-unchanged for pic6_eco1 and
  pic140), 8 of 8 fault tests on each.
- runs/views/compare_views.py on the old and new views of each
  configuration (runs/20-views-compare.txt).

How far the old views were off, at the middle of each table (old minus new):

.. list-table::
   :header-rows: 1

   * - Arcs
     - slow corner
     - fast corner
   * - clock-to-output (196 arcs)
     - +0.078 to +0.112 ns
     - +0.021 to +0.031 ns
   * - insertion delay, min and max clock tree path
     - +0.067 to +0.112 ns
     - +0.018 to +0.031 ns
   * - setup at the inputs (308 arcs)
     - -0.080 to +0.359 ns
     - -0.020 to +0.111 ns
   * - hold at the inputs (308 arcs)
     - -0.355 to +0.081 ns
     - -0.110 to +0.021 ns

The old views gave hold requirements up to 0.355 ns smaller than the block
has at the slow corner and 0.110 ns at the fast one, so a chip timed by them
could have missed hold at the block's inputs unseen; and every output left
the block up to 0.11 ns later than it does. The smallest port margin of the
views check moved with the arcs: pic 2.674 to 2.786 ns, pic6 and pic6_eco1
2.439 to 2.531 ns, pic140 1.306 to 1.242 ns (acc_ready's setup, whose arc no
longer has the driver's delay subtracted); each stays above its sign-off
slack less 0.05 ns.

Not changed: the layouts, netlists, SPEF, LEF, GDS and the sign-off results,
which do not read the views. Not run: timing of the views at a chip.

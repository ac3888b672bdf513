Runs
====

One row for each run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, from sign-off where it ran and from the
flow's own report otherwise. Area is the standard-cell area without fill.
Overflow is the global router's count of gcell edges over capacity after its
last pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 first synthesis, six lanes
     - d221bc9 (six lanes)
     - synthesis
     - -0.88 (estimate, ideal clocks)
     - -63.4 (estimate)
     - not timed
     - not run
     - not run
     - 816,954
   * - 02 trial layout, six lanes
     - working tree after d221bc9
     - final database
     - +1.106 (flow)
     - 0
     - +0.100 (flow)
     - 0 (2 edges at capacity, free tracks left)
     - 0 router markers
     - not kept
   * - 03 first whole sign-off, four lanes
     - 1f86007
     - sign-off, FAIL (crossings, DRC, record)
     - +1.561
     - 0
     - +0.090
     - 0
     - 1 (M1.e)
     - 972,480
   * - 04 Metal1 moat, whole sign-off
     - 67ec7a6
     - sign-off, PASS
     - +1.561
     - 0
     - +0.091
     - 0
     - 0
     - 972,498

   * - 05 clean checkout, make signoff
     - 847141a
     - sign-off, PASS, own checks pass
     - +1.561
     - 0
     - +0.091
     - 0
     - 0
     - 972,498
   * - 06 shared window module, make signoff
     - eda8752
     - sign-off, FAIL (record only), own checks pass
     - +1.377
     - 0
     - +0.100
     - 0
     - 0
     - 965,005
   * - 07 same layout, whole sign-off with --record
     - eda8752
     - sign-off, PASS
     - +1.377
     - 0
     - +0.100
     - 0
     - 0
     - 965,005
   * - 08a timing only, kit Liberty
     - 6cf6b1a
     - sign-off --only timing, PARTIAL (8 of 8 passed)
     - +1.035
     - 0
     - +0.083
     - 0
     - not run
     - 965,005
   * - 08 same layout, make signoff with --record
     - 26693a6
     - sign-off, PASS (goals included), own checks pass
     - +1.035
     - 0
     - +0.083
     - 0
     - 0
     - 965,005
   * - 09 release candidate, clean checkout, make release
     - 21b1bdd
     - sign-off --release, PASS, own checks pass
     - +1.035
     - 0
     - +0.083
     - 0
     - 0
     - 965,005
   * - 10 idle inverter removed, make signoff with --record
     - 2560280
     - sign-off, PASS (goals included), own checks pass
     - +1.031
     - 0
     - +0.052
     - 0
     - 0
     - 968,530
   * - 11 release 1.0, clean checkout, make release
     - ca1a80a
     - sign-off --release, PASS, own checks pass
     - +1.031
     - 0
     - +0.052
     - 0
     - 0
     - 968,530
   * - 12 pic6 first layout, sign-off of logic, timing and layout
     - 9619fb7 and working tree
     - final database; 20 checks run, all PASS
     - +1.0725
     - 0
     - +0.0585
     - 0 (2 edges at capacity, free tracks left)
     - 0 router markers; DRC not run
     - 1,113,560
   * - 13 pic6, make signoff with --record
     - 176ff8c
     - sign-off, PASS (goals included), own checks pass
     - +1.073
     - 0
     - +0.059
     - 0
     - 0
     - 1,113,560
   * - 14 release 1.1, clean checkout, make release (pic and pic6)
     - 7d4e604
     - sign-off --release, PASS for both, own checks pass
     - +1.031 (pic), +1.073 (pic6)
     - 0
     - +0.052 (pic), +0.059 (pic6)
     - 0
     - 0
     - 968,530 (pic), 1,113,560 (pic6)
   * - 15 pic6_eco1 (pic6 ECO 1), make signoff with --record
     - 2bbb8e5 with the goal of 9f1fc98
     - ECO on pic6's routed database, sign-off PASS (frozen check and goals
       included), own checks pass
     - +1.073
     - 0
     - +0.061
     - not run (incremental route of 89 nets)
     - 0
     - 1,114,016
   * - 16 release 1.2, clean checkout, make release (pic, pic6, pic6_eco1)
     - 9f1fc98
     - sign-off --release, PASS for all three, own checks pass
     - +1.031 (pic), +1.073 (pic6, pic6_eco1)
     - 0
     - +0.052 (pic), +0.059 (pic6), +0.061 (pic6_eco1)
     - 0
     - 0
     - 968,530, 1,113,560, 1,114,016
   * - 17 pic140 budget: pic's run 10 layout timed at 140 MHz; pic's RTL
       synthesized and laid out for 140 MHz
     - b66cff8
     - sign-off timing only
     - -0.475 (run 10 layout), +0.031 (trial layout)
     - -12.68, 0
     - +0.052, +0.074
     - not recorded
     - not run
     - 731,624 at the floorplan (trial)
   * - 18 pic140, whole sign-off with --record
     - 1ec750f
     - sign-off PASS, own checks pass
     - +0.659
     - 0
     - +0.085
     - 12
     - 0
     - 998,947
   * - 19 release 1.3, clean checkout, make release (pic, pic6, pic6_eco1,
       pic140)
     - 8ed6717
     - sign-off --release, PASS for all four, own checks pass
     - +1.031 (pic), +1.073 (pic6, pic6_eco1), +0.659 (pic140)
     - 0
     - +0.052, +0.059, +0.061, +0.085
     - 0
     - 0
     - 968,530, 1,113,560, 1,114,016, 998,947
   * - 20 hand-off views written without the port drivers, all four
       configurations, views check and its fault tests
     - e2bb60b
     - hand-off views, views check PASS on all four, 8 of 8 fault tests
     - unchanged (layouts of runs 10, 13, 15, 18)
     - 0
     - unchanged
     - not run
     - not run
     - unchanged
   * - 21 release 1.3, clean checkout, make release (pic, pic6, pic6_eco1,
       pic140), after the bench patch and the views were mended
     - 3eab66c
     - sign-off --release, PASS for all four, own checks pass
     - +1.031 (pic), +1.073 (pic6, pic6_eco1), +0.659 (pic140)
     - 0
     - +0.052, +0.059, +0.061, +0.085
     - 0
     - 0
     - 968,530, 1,113,560, 1,114,016, 998,947
   * - 22 code-read bench and its fault run, in CI, all four configurations
     - 0abee61
     - RTL simulation, PASS on each; the damaged copy fails its data check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 23 picb, pic's layout with 102 spare clusters, whole sign-off
     - e199364
     - sign-off PASS, own checks pass, spare check and its fault tests
     - +1.195
     - 0
     - +0.081
     - 9 gcells over capacity by 1 or 2 (route_congestion.rpt)
     - 0
     - 978,430
   * - 24 picb_eco1, DROPPED saturates, metal-only ECO on picb's spares,
       whole sign-off
     - 6021d80
     - sign-off PASS with frozen check and goals, own checks pass
     - +1.195
     - 0
     - +0.081
     - not run (scratch session routed the branches)
     - 0
     - 978,430 (picb's cells)
   * - 25 release 1.4, clean checkout, make release (all six configurations)
     - c21c430
     - sign-off --release, PASS for all six, own checks pass
     - +1.031 (pic), +1.073 (pic6, pic6_eco1), +0.659 (pic140), +1.195 (picb,
       picb_eco1)
     - 0
     - +0.052, +0.059, +0.061, +0.085, +0.081, +0.081
     - 0
     - 0
     - 968,530, 1,113,560, 1,114,016, 998,947, 978,430, 978,430
   * - 26 CI with the picb and picb_eco1 steps, alone
     - 13bfbcd
     - all 24 steps pass in 17 min 45 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 27 picb's power by group, unit and gate; picc's budget
     - 46341b9
     - analysis of run 23's sign-off tables
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 978,430 (picb)
   * - 28 picc, low-power revision, whole sign-off
     - 106a203
     - sign-off, PASS, power 27.575 mW, own checks pass
     - +1.117
     - 0
     - +0.084
     - 0
     - 0
     - 959,467
   * - 29 CI with picc's steps, alone
     - 1809c24
     - all 27 steps pass in 18 min 5 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 30 release 1.5, clean checkout, make release (all seven configurations)
     - b8820c9
     - sign-off --release, PASS for all seven, own checks pass
     - +1.031 (pic), +1.073 (pic6, pic6_eco1), +0.659 (pic140), +1.195 (picb,
       picb_eco1), +1.117 (picc)
     - 0
     - +0.052, +0.059, +0.061, +0.085, +0.081, +0.081, +0.084
     - 0
     - 0
     - 968,530, 1,113,560, 1,114,016, 998,947, 978,430, 978,430, 959,467
   * - 31 picw, landscape derivative, layouts A to E and whole sign-off
     - 4891ec1
     - sign-off, PASS, power 27.738 mW, own checks pass (spare short test
       mended)
     - +1.208
     - 0
     - +0.058
     - 0
     - 0
     - 961,574
   * - 32 CI with picw's steps, alone
     - f5ceaa6
     - all 28 steps pass in 15 min 47 s (two earlier attempts recorded)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 33 release 1.6, clean checkout, make release (all eight configurations)
     - ada99f8
     - sign-off --release, PASS for all eight, own checks pass
     - +1.031 (pic), +1.073 (pic6, pic6_eco1), +0.659 (pic140), +1.195 (picb,
       picb_eco1), +1.117 (picc), +1.208 (picw)
     - 0
     - +0.052, +0.059, +0.061, +0.085, +0.081, +0.081, +0.084, +0.058
     - 0
     - 0
     - 968,530, 1,113,560, 1,114,016, 998,947, 978,430, 978,430, 959,467,
       961,574
   * - 34 release 1.7, clean checkout, make release (all eight configurations,
       test and early views, views held to the layout)
     - e15bbcd
     - sign-off --release, PASS for all eight, own checks pass (views
       against the layout within 6.5 ps of 10)
     - as run 33 (final DEFs identical)
     - 0
     - as run 33
     - 0
     - 0
     - as run 33
   * - 35 CI on a fresh clone (28 steps)
     - 2c37736
     - all 28 steps pass, 18 min 36 s
     -
     -
     -
     -
     -
     -
   * - 36 port rules at their limits, directed cases on the RTL and the
       workload with reordered sets
     - 51aa4d9
     - simulation only (interval 4,253 at four lanes, 4,263 at six)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 37 CI on a fresh clone (28 steps)
     - 7550d32
     - all 28 steps pass, 17 min 26 s
     -
     -
     -
     -
     -
     -

Records: 01-first-synthesis.rst, 02-trial-layout.rst, 03-first-signoff.rst,
04-signoff-pass.rst, 05-clean-signoff.rst, 06-window-module.rst (runs 06 and
07), 08-timing-alignment.rst (runs 08a and 08: the timing alignment, the clock
skew and the worst paths), 09-release.rst (the release run of the earlier
commit), 10-idle-inverter.rst and 11-release.rst (release 1.0), and for the six-lane
configuration pic6 12-pic6-layout.rst (its first layout and the floorplan
review), 13-pic6-signoff.rst and 14-release.rst (release 1.1, with
14-release-excerpt.txt), and for pic6's first functional ECO 15-pic6-eco1.rst
with 15-signoff-excerpt.txt, 15-eco-diff.txt (the netlist change that
tools/eco_diff.py found) and 15-eco-paths.txt (the worst paths through the
new cells), and 16-release.rst (release 1.2, with 16-release-excerpt.txt). The sign-off
output of runs 04, 05, 07, 08 and 10 is in the NN-signoff-excerpt.txt files
and that of runs 09 and 11 in NN-release-excerpt.txt, the loop tables of runs
04, 07, 08 and 10 in NN-loops.txt. Runs 08 and 10 also have the clock-tree
figures (NN-clock-tree.txt), the ten worst setup and hold endpoints
(NN-worst-paths.txt, written by worst_paths.py) and the views check
(NN-views-check.txt), and runs 09 and 11 the views check with its fault tests.
Runs 13 and 15 have the same set of files as run 10 (NN-signoff-excerpt.txt,
NN-loops.txt, NN-clock-tree.txt, NN-worst-paths.txt, NN-views-check.txt).
pic.png is the routed layout of runs 10 and 11 and pic6.png that of run 13,
both drawn small without the signal wires by flow/picture.tcl (make
picture), and place_congestion.png the congestion map after placement of run
10's build. signoff.csv holds the main figures of run 10 (rows pic), run 13 (rows
pic6), run 15 (rows pic6_eco1), run 18 (rows pic140), run 23 (rows picb)
and run 24 (rows picb_eco1), recorded by sign-off. For the 140 MHz grade pic140, 17-budget.rst is the timing budget
(17-budget-classes.txt, written by budget/classes.py from the tables of
budget/synth_paths.tcl and sign-off, and 17-sram-liberty.txt, written by
budget/sram_lib.py; budget/pic_run10_at140.toml is the sign-off configuration
that timed pic's run 10 layout at 140 MHz), and 18-pic140-signoff.rst the
layout and sign-off, with the same set of files as run 10 and
18-classes.txt (before and after by class) and 18-read-registers.txt (written
by read_registers.tcl). pic140.png is the layout of run 18. 19-release.rst
is the first release run of 1.3, with 19-release-excerpt.txt, whose views
still counted the port drivers. 20-views-drivers.rst is the hand-off views
written without them, with 20-views-check.txt and 20-views-compare.txt
(written by views/compare_views.py). 21-release.rst is release 1.3 as made
again from 3eab66c, with 21-release-excerpt.txt. 22-code-wait.txt is the
code-read bench's output in CI. 23-picb.rst is picb's layout with spare
cells and its sign-off, with 23-signoff-excerpt.txt, 23-worst-paths.txt and
23-spares.txt (written by the spare check); picb.png is its layout with the
spares marked, drawn by spares/picture.py. spares/trial.tcl is the trial take
of every spare type that row S3 of doc/design_review.rst names, and
23-spare-trial.txt its output on run 23's layout. 24-picb-eco1.rst
is picb ECO 1 and its sign-off, with 24-signoff-excerpt.txt,
24-spare-paths.txt (written by eco/spare_paths.tcl), 24-worst-paths.txt and 24-gds-layers.txt
(written by eco/gds_layers.py); picb_eco1.png is the ECO's area with the used
spares and the new wiring marked. 25-release.rst is release 1.4, with
25-release-excerpt.txt, and 26-ci.txt CI's step lines on 13bfbcd. 27-picc-budget.rst is picb's power broken down and
picc's budget, from power/breakdown.py and power/budget.py, whose output is
in power/picb/. 28-picc.rst is picc's layout and sign-off, with
28-signoff-excerpt.txt and 28-worst-paths.txt; power/picc/ holds the same
breakdown of picc and the clock-gate timing tables of power/gate_checks.tcl,
power/tree.py gives the tree figures, and picc.png is its layout with the
gated subtrees marked, drawn by power/picture.py. 29-ci.txt is CI's step lines on 1809c24 with each
step's time. 30-release.rst is release 1.5, with
30-release-excerpt.txt. 31-picw.rst is picw's landscape layout and its
sign-off, with 31-signoff-excerpt.txt, 31-worst-paths.txt,
31-port-margins.txt (written by picw/port_margins.py), 31-clock-tree.txt,
31-spares.txt, 31-lock.txt and 31-crossings.txt (written by picw/crossings.py);
31-picw-place.png and 31-picw-congestion.png are layout E's placement and
congestion map and 31-picw-congestion-b.png layout B's (drawn by
picw/pictures.tcl), power/picw/ holds its power breakdown, and picw.png is
its final layout. 32-ci.txt is CI's step lines on f5ceaa6, with the first run's
on fc01ad0, and 33-release.rst is release 1.6, with 33-release-excerpt.txt. 34-release.rst is release 1.7, with 34-release-excerpt.txt,
34-views.txt (views against the layout, written by views/layout_summary.py),
34-capture.txt (sign-off's shift-mode lines that cover capture),
34-scan-en-hold.txt (views/scan_en_hold.tcl) and 34-lock.txt. 35-ci.txt is
CI's step lines on 2c37736. 36-port-rules.rst is the port rules at their
limits, with 36-port-cases.txt (written by ports/run.sh). 37-ci.txt is CI's
step lines on 7550d32.

Release 1.3, run 21
===================

Run 19 made release 1.3 from commit 8ed6717. Two faults were found after
it, and release 1.3 is now commit 3eab66c, made again by run 21:

- A later edit of tb/README.rst (the mutant table's pic140 column) left the
  sixth hunk of eco/pic6_eco1/04-bench.patch without a match, so pic6_eco1's
  source step, and with it ``make release`` and CI, failed on every commit
  after 8ed6717. Commit 39306d0 refreshes the hunk; the whole series applies
  to the tree with no reject.
- The hand-off timing views counted the project's port drivers into their
  arcs (run 20, runs/20-views-drivers.rst). Commit e2bb60b writes them without
  the drivers, and the views check now fails an SDC view that sets one.

Run 21 was ``make release`` in a fresh clone of 3eab66c with an empty build
folder and, first on PATH, a python3 without pytest. It rebuilt pic, pic6 and
pic140 from the RTL to the GDS and the hand-off views, patched the ECO's copy
of the sources, synthesized it, ran the ECO's layout stage on pic6's final
database and built its views, and ran ``signoff run --release`` and every own
check on each configuration. All four gave SIGNOFF PASS with nothing open
(29 checks for pic, pic6 and pic140, 30 for pic6_eco1 with its frozen check),
every own check passed (the views check with its eight fault tests on each,
the ECO's netlist change against pic6's synthesis, pic140's variant proofs
and their fault test), and make exited without an error after 73 min 12 s
(runs/21-release-excerpt.txt).

The final DEFs of pic, pic6 and pic6_eco1 are identical, byte for byte, to
release 1.2's (runs 10, 13 and 15), and pic140's to runs 18 and 19, and the
figures of each sign-off equal run 19's to the last digit. The Liberty and
SDC views equal those of run 20, byte for byte.

The lock check has nothing to compare in a clone without the locked limits
beside it, so it is N/A there; in the checkout (at 6012003, whose locked
files equal 3eab66c's) it passed for all four. At a release sign-off runs the kit's main DRC rules only; the extra rules
ran and passed on the same layouts in runs 10, 13, 15 and 18. Not run: the DRC
density rules, chip-level timing of the Liberty views, capture mode as a
timing mode, simulation of the hand-off netlists beyond sign-off's and the
own gate-level checks, and the SRAM's cycle time at 140 MHz. The code-read
bench (make check-code-wait, commit 6012003) is later than 3eab66c and is not
part of make release; CI runs it.

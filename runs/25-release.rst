Release 1.4, run 25
===================

Run 25 was ``make release`` in a fresh clone of commit c21c430 with an empty
build folder and, first on PATH, a python3 without pytest. For each of the six
configurations it built the layout from the RTL (for picb_eco1 from its
patched copy, on picb's final database) to the GDS and the hand-off views,
ran ``signoff run --release`` and every own check. All six gave SIGNOFF PASS with
nothing open (29 checks for pic, pic6, pic140 and picb, 30 for pic6_eco1 and
picb_eco1 with their frozen checks and goals), every own check passed on each
(the views check with its eight fault tests, pic140's variant proofs, picb's
spare check with its 15 fault tests, picb_eco1's spare check with its used
spares, and both ECOs' netlist changes against their starts' syntheses), and
make exited without an error after 117 min 9 s (runs/25-release-excerpt.txt).

The final DEFs of pic, pic6, pic6_eco1 and pic140 are identical, byte for
byte, to release 1.3's (the DEFs of release 1.2 for the first three and of
run 21 for pic140); picb's equals run 23's and
picb_eco1's run 24's, so the figures of each sign-off are those of the
tables in the README.

The lock check has nothing to compare in a clone without the locked limits
beside it, so it is N/A there; in the checkout it passed for pic, pic6,
pic6_eco1 and pic140 (at eb36669) and for picb and picb_eco1 in runs 23 and 24.
At a release sign-off runs the kit's main DRC rules only; the extra rules ran
and passed on the same layouts in runs 10, 13, 15, 18, 23 and 24. Not run: the
DRC density rules, chip-level timing of the Liberty views, capture mode as a
timing mode, simulation of the hand-off netlists beyond sign-off's and the
own gate-level checks, the SRAM's cycle time at 140 MHz, and a metal-only ECO
made by a chip team from the spare inventory. The commits after c21c430 change
documents, run records, CI's steps, the plan and tools/README.rst, and one
step of picb_eco1's splice.py that its layout does not reach (the spare
trial's; the ECO's spliced DEF is unchanged, byte for byte).

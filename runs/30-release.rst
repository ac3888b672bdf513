Release 1.5, run 30
===================

Run 30 was ``make release`` in a fresh clone of commit b8820c9 with an empty
build folder. For each of the seven configurations it built the layout from
the RTL (for pic6_eco1 and picb_eco1 from their patched copies, on their
starts' final databases, and for picc from picb_eco1's patched copy with its
variant files) to the GDS and the hand-off views, ran ``signoff run
--release`` and every own check. All seven gave SIGNOFF PASS with nothing open
(29 checks for pic, pic6, pic140, picb and picc, 30 for pic6_eco1 and
picb_eco1 with their frozen checks and goals), every own check passed on each
(the views check with its eight fault tests, pic140's and picc's variant
proofs with their fault tests, the spare checks with their fault tests for
picb and picc, picb_eco1's spare check with its used spares, both ECOs'
netlist changes against their starts' syntheses, and picc's gate monitor with
its fault test), and make exited without an error after 143 min 25 s
(runs/30-release-excerpt.txt).

The final DEFs of pic, pic6, pic6_eco1, pic140, picb and picb_eco1 are
identical, byte for byte, to release 1.4's, and picc's to run 28's, so the
figures of each sign-off are those of the tables in the README.

A first attempt, from commit da2d4f2 (documents differ only), ran with a
python3 venv without the test package first on PATH, as run 25 did. That
venv had been made again without the KLayout module, so the own checks that
read a GDS with it (check-tm2 and the views check's gds item, with two of its
fault tests) failed on pic, pic6, pic6_eco1 and pic140, while sign-off passed
on all four and their final DEFs equalled release 1.4's. It was stopped during
picb's sign-off and run again in the machine's own environment, where the
test package is also present; nothing in make release calls it.

The lock check has nothing to compare in a clone without the locked limits
beside it, so it is N/A there; in the checkout it passed for all seven
configurations (run 28). At a release sign-off runs the kit's main DRC rules
only; the extra rules ran and passed on the same layouts in runs 10, 13, 15,
18, 23, 24 and 28. Not run: the DRC density rules, chip-level timing of the
Liberty views, capture mode as a timing mode, simulation of the hand-off
netlists beyond sign-off's and the own gate-level checks, the SRAM's cycle
time at 140 MHz, a metal-only ECO made by a chip team from the spare
inventory, and picc's power on any workload but the locked one. The commits
after b8820c9 change documents and run records only.

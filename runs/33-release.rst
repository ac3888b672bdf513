Release 1.6, run 33
===================

Run 33 was ``make release`` in a fresh clone of commit ada99f8 with an empty
build folder, in the machine's own environment. For each of the eight
configurations it built the layout from the RTL (for pic6_eco1 and picb_eco1
from their patched copies, on their starts' final databases, and for picc
and picw from picb_eco1's patched copy with picc's variant files) to the GDS
and the hand-off views, ran ``signoff run --release`` and every own check.
All eight gave SIGNOFF PASS with nothing open (29 checks for pic, pic6,
pic140, picb, picc and picw, 30 for pic6_eco1 and picb_eco1 with their frozen
checks and goals), every own check passed on each (the views check with its
ten fault tests, picw's against its own pin-order file and die, the variant
proofs of pic140, picc and picw with their fault tests, the spare checks with
their fault tests for picb, picc and picw, picb_eco1's spare check with its
used spares, both ECOs' netlist changes against their starts' syntheses, and
the gate monitor of picc and picw with its fault test), and make exited
without an error after 157 min 27 s (runs/33-release-excerpt.txt).

The final DEFs of pic, pic6, pic6_eco1, pic140, picb, picb_eco1 and picc are
identical, byte for byte, to release 1.5's, and picw's to run 31's, so the
refactored floorplan stage changed none of the earlier layouts and the
figures of each sign-off are those of the README's table.

The lock check has nothing to compare in a clone without the locked limits
beside it, so it is N/A there; in the checkout it passed for all eight
configurations (run 31, runs/31-lock.txt). At a release sign-off runs the
kit's main DRC rules only; the extra rules ran and passed on the same layouts
in runs 10, 13, 15, 18, 23, 24, 28 and 31. Not run: the DRC density rules,
chip-level timing of the Liberty views, capture mode as a timing mode,
simulation of the hand-off netlists beyond sign-off's and the own gate-level
checks, the SRAM's cycle time at 140 MHz, a metal-only ECO made by a chip team
from the spare inventory, and picc's and picw's power on any workload but the
locked one. The commits after ada99f8 change documents, run records and one CI step (.ci/run) only.

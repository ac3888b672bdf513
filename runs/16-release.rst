Release 1.2
===========

Release 1.2 holds the three configurations: pic and pic6, unchanged from
release 1.1, and pic6_eco1, pic6 with its first functional ECO. Run 16 was
``make release`` in a fresh clone of commit 9f1fc98 with an empty build
folder. It rebuilt pic and pic6 from the RTL to the GDS and the hand-off
views, then patched the ECO's copy of the sources, synthesized it, ran the
ECO's layout stage on pic6's final database and built its views, and ran
``signoff run --release`` and every own check on each configuration. All
three gave SIGNOFF PASS with nothing open (29 checks for pic and pic6, 30 for
pic6_eco1 with its frozen check), every own check passed, including the
ECO's netlist change against pic6's synthesis, and make exited without an
error after 53 min 24 s (runs/16-release-excerpt.txt). As in run 14, the
first python3 on PATH had no pytest.

The final DEFs of all three are identical, byte for byte, to those of runs
10, 13 and 15, and pic's to release 1.1's, so every figure equals the
recorded one.

.. list-table::
   :header-rows: 1

   * - Figure
     - pic
     - pic6
     - pic6_eco1
   * - setup slack, func, slow (ns)
     - +1.0313
     - +1.0725
     - +1.0725
   * - hold slack, fast (ns)
     - +0.052479
     - +0.058504
     - +0.060805
   * - block interval (cycles)
     - 4,214
     - 4,218
     - 4,218
   * - power on the workload, typical (mW)
     - 36.92
     - 39.72
     - 39.74
   * - cells added, moved, removed; nets routed again
     -
     -
     - 34, 0, 0; 93
   * - scan chains on clk (registers)
     - 1,312 to 1,313
     - 1,479 to 1,480
     - 1,479 to 1,481
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The lock check has nothing to compare in a clone without the locked limits
beside it, so it is N/A there. In the checkout at the same limits it passed
for pic and pic6 (run 15 for pic6_eco1). At a release sign-off runs the kit's
main DRC rules only; the extra rules ran and passed on the same layouts in
runs 10, 13 and 15. Not run: the DRC density rules, chip-level timing of the
Liberty views, capture mode as a timing mode, and simulation of the hand-off
netlists beyond sign-off's and the own gate-level checks.

Release 1.3
===========

Release 1.3 holds the four configurations: pic, pic6 and pic6_eco1,
unchanged from release 1.2, and pic140, pic's 140 MHz speed grade. Run 19 was
``make release`` in a fresh clone of commit 8ed6717 with an empty build
folder. It rebuilt pic, pic6 and pic140 from the RTL to the GDS and the
hand-off views, patched the ECO's copy of the sources (its four patches
applied to rtl/, model/, tests/ and tb/ as they stand), synthesized it, ran
the ECO's layout stage on pic6's final database and built its views, and ran
``signoff run --release`` and every own check on each configuration. All
four gave SIGNOFF PASS with nothing open (29 checks for pic, pic6 and pic140,
30 for pic6_eco1 with its frozen check), every own check passed, including
the ECO's netlist change against pic6's synthesis and pic140's variant proofs
with their fault test, and make exited without an error after 70 min 51 s
(runs/19-release-excerpt.txt). The first python3 on PATH had no pytest.

The final DEFs of pic, pic6 and pic6_eco1 are identical, byte for byte, to
release 1.2's (runs 10, 13 and 15), and pic140's to run 18's, so every figure
equals the recorded one, and sign-off's record check compared them.

.. list-table::
   :header-rows: 1

   * - Figure
     - pic
     - pic6
     - pic6_eco1
     - pic140
   * - clock period (ns)
     - 8.6957
     - 8.6957
     - 8.6957
     - 7.1429
   * - setup slack, func, slow (ns)
     - +1.0313
     - +1.0725
     - +1.0725
     - +0.6585
   * - hold slack, fast (ns)
     - +0.052479
     - +0.058504
     - +0.060805
     - +0.084557
   * - block interval (cycles)
     - 4,214
     - 4,218
     - 4,218
     - 4,213
   * - power on the workload, typical (mW)
     - 36.92
     - 39.72
     - 39.74
     - 45.08
   * - synthesized cells
     - 36,058
     - 41,316
     - 41,318
     - 37,004

CI (bash .ci/run) passed all 13 steps on a fresh clone of 8ed6717 in 14 min
15 s, run beside this release. The lock check has nothing to compare in a
clone without the locked limits beside it, so it is N/A there; in the
checkout it passed for all four (run 17). At a release sign-off runs the
kit's main DRC rules only; the extra rules ran and passed on the same layouts
in runs 10, 13, 15 and 18. Not run: the DRC density rules, chip-level timing
of the Liberty views, capture mode as a timing mode, simulation of the
hand-off netlists beyond sign-off's and the own gate-level checks, and the
SRAM's cycle time at 140 MHz.

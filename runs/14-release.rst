Release 1.1
===========

Release 1.1 holds both configurations: pic, unchanged from release 1.0, and
the six-lane pic6. Run 14 was ``make release`` in a fresh clone of commit
7d4e604 with an empty build folder. It built both configurations from the
RTL to the GDS and the hand-off views and ran ``signoff run --release`` and
every own check on each. Both gave SIGNOFF PASS with 29 checks passed and
nothing open, every own check passed, and make exited 0 after 34 min 43 s
(runs/14-release-excerpt.txt).

Release 1.0 had failed on a clean machine in its views fault test, which
needed the Python test package that only CI installed. That test is now
plain unittest. To show that ``make release`` needs nothing more, run 14 put
first on PATH a python3 built as a virtual environment without site
packages, in which ``import pytest`` fails and the KLayout module is found as
on the machine's own python3.

.. list-table::
   :header-rows: 1

   * - Figure
     - pic, run 14
     - pic, run 10
     - pic6, run 14
     - pic6, run 13
   * - setup slack, func, slow (ns)
     - +1.0313
     - +1.0313
     - +1.0725
     - +1.0725
   * - hold slack, fast (ns)
     - +0.052479
     - +0.052479
     - +0.058504
     - +0.058504
   * - block interval (cycles)
     - 4,214
     - 4,214
     - 4,218
     - 4,218
   * - power on the workload (mW)
     - 36.919
     - 36.919
     - 39.719
     - 39.719
   * - synthesized cells
     - 36,058
     - 36,058
     - 41,316
     - 41,316
   * - die area (um2)
     - 2.5741e+06
     - 2.5741e+06
     - 2.7582e+06
     - 2.7582e+06

Every figure equals its recorded run, and sign-off's record check passed
for both. Sign-off's lock check had nothing to compare in the clone, which
has no copy of the specification's locked limits beside it, so it was run in
the project's checkout on the same commit, where it passed for pic and pic6.
At a release sign-off runs the kit's main DRC rules only; the extra rules
passed on the same layouts in runs 10 and 13. Not run: the DRC density
rules, chip-level timing of the Liberty views, and capture mode as a timing
mode of its own.

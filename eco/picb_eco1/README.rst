picb ECO 1
==========

The first metal-only ECO of picb makes DROPPED (register 0x004) saturate at
0xFFFF instead of wrapping. A host that reads the register seldom cannot tell a
wrapped count from a small one, but a count of 0xFFFF shows that at least
65,535 records were dropped since rst_n. doc/interface.rst specifies the change
for this configuration, and nothing else changes. picb's RTL, model, cases,
testbench and documents stay as they are, since the patches apply to a copy,
and the change is made from picb's spare cells on its routed database.

======================  ========================================================
File                    Change
======================  ========================================================
``01-rtl.patch``        ``pic_estimate_in`` counts a dropped record only while
                        ``dropped`` is below 16'hFFFF
``02-model.patch``      The model's count saturates the same way, a self-check
                        after 1 and 65,534 to 65,540 dropped records, and a
                        paragraph in the model's README
``03-interface.patch``  DROPPED's row in the register map and the text on
                        dropped records
``04-bench.patch``      The run ``+test=dropped``, the saturated count expected
                        at every DROPPED read, the run in ``tb/run.sh``'s
                        default list, and the testbench README
``layout.tcl``          The change on picb's routed database, from its spare
                        cells
======================  ========================================================

``make CONFIG=picb_eco1 source`` copies rtl/, tb/, model/, tests/ and doc/ to
build/picb_eco1/source/ and applies the patches in name order. They apply
with no offset, fuzz or reject. The cases do not change, because no case drops
more than 19 records.

Checks
------

``+test=dropped`` configures the unit for the ``random`` case and sends
65,540 dropped records with no samples. It reads DROPPED at 0xFFFE, at 0xFFFF
and five records past it, runs the case on the saturated count, and ends with
rst_n and three more records (tb/README.rst, section "DROPPED saturation").
These commands were run from the project root at four replica lanes, with
``work=/var/cache/asahikawa-pic/eco1_work``::

    make CONFIG=picb_eco1 source
    python3 -m pytest -q -p no:cacheprovider build/picb_eco1/source/model/test_model.py
    python3 build/picb_eco1/source/model/gen_cases.py --check
    python3 build/picb_eco1/source/model/gen_cases.py --out $work/regen
    diff -r tests/cases $work/regen

    # the patched bench on picb's RTL
    mkdir $work/release_rtl && cp -r rtl tb tests $work/release_rtl/
    patch -d $work/release_rtl -p1 < eco/picb_eco1/04-bench.patch
    BENCH_DEFINES=+define+PIC_REPLICA_LANES=4 $work/release_rtl/tb/run.sh rtl/files.f $work/release_rtl/bench

    # the patched copy, its file list with absolute paths
    sed "s#^#$PWD/#" build/picb_eco1/source/rtl/files.f > build/picb_eco1/bench_files.f
    BENCH_DEFINES=+define+PIC_REPLICA_LANES=4 build/picb_eco1/source/tb/run.sh \
        $PWD/build/picb_eco1/bench_files.f $PWD/build/picb_eco1/bench

    signoff run signoff/picb_eco1.toml --only design,bench -j 4 --out $work/signoff_bench

=================================  ===========================================
Check                              Result
=================================  ===========================================
Model self-checks on the copy      10 passed. ``test_dropped_saturates``
                                   fails on picb's model, which reads 0 after
                                   65,536 records.
Cases from the patched model       ``--check`` passes, and the regenerated
                                   folder equals tests/cases file for file.
Patched bench on picb's RTL        12 passed, ``+test=dropped`` failed
Patched bench on the patched copy  13 passed, the twelve runs of picb's bench
                                   among them
Sign-off, design and bench         bench passed (17 of 17 items), design
                                   failed on ``bench/runs``
=================================  ===========================================

On picb's RTL the count wraps, and the run stops at its third DROPPED read::

    BENCH FAIL at 1817352.0 ns: DROPPED five records past the limit (0x004):
    expected 0x0000ffff under mask 0x0000ffff, read 0x00000004

The sign-off run printed::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        17 of 17 items passed, 24 s
    SIGNOFF FAIL picb_eco1 (not signed off): 1 passed; failed: design; ...

The unit took the records at one beat a cycle (196,610 cycles for the first
65,534), and the run simulates 2.08 ms against the bench's 6 ms limit. In
Verilator it took 0.89 s of the simulator's own wall time in the sign-off run
above, the longest of the thirteen runs, which took 5.0 s together
(``rtl_simulation_s``), and 1.15 s in the ``run.sh`` run on the patched copy.
In the project's four-state simulator it passed in 0.71 s for compile and run
together, and on picb's RTL it failed with three errors (DROPPED read 0x0004,
0x0004 and 0x0017).

Open items
----------

* Sign-off allows a bench twelve runs at most, and this bench has thirteen, so
  its design check fails and ``--only design,bench`` ends in SIGNOFF FAIL
  although every run passes. The ECO's checks could instead join one of the
  twelve runs, as pic6 ECO 1's do. That has not been done here.
* ``make CONFIG=picb_eco1 bench`` fails as the Makefile stands, with
  ``Cannot open -f command file: build/picb_eco1/source/rtl/files.f``. The
  copy's ``run.sh`` changes to build/picb_eco1/source/ before it reads the
  list, whose paths are relative to the project root. The copy's runs above
  were made with the list rewritten to absolute paths, and read the copy's
  cases.
* The bench reads its cases from tests/cases under the folder that it runs in.
  In sign-off that is the checkout's folder, which equals the copy's.
* Coverage, mutants, gate-level runs and the layout checks were not run for
  this change.

picb ECO 1
==========

The first metal-only ECO of picb makes DROPPED (register 0x004) saturate at
0xFFFF instead of wrapping. A host that reads the register seldom cannot tell a
wrapped count from a small one, but a count of 0xFFFF shows that at least
65,535 records were dropped since rst_n. The patched doc/interface.rst
specifies the change for this configuration, and nothing else changes. picb's
RTL, model, cases, testbench and documents stay as they are, since the patches
apply to a copy, and the change is made from picb's spare cells on its routed
database (doc/plan.rst, picb ECO 1).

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
``layout.tcl``          The change on picb's routed database: the gates bound
                        to the nearest free spares, the connections moved, the
                        pins to cut and the branches to route listed
``route.tcl``           The branches routed on Metal2 and Metal3, with Via1
                        onto the pins, in a scratch session from the patched
                        DEF, every start wire held as an obstruction
``splice.py``           The branches joined to their nets in the patched DEF,
                        and the cut pins' vias and stubs taken out
``final.tcl``           The spliced layout read back, checked with the
                        router's rule check, timed and written as the final
                        database
======================  ========================================================

``make CONFIG=picb_eco1 source`` copies rtl/, tb/, model/, tests/ and doc/ to
build/picb_eco1/source/ and applies the patches in name order; they apply with
no offset, fuzz or reject. The cases do not change, because no case drops more
than 19 records (the patched generator's ``--check`` passes, and a
regenerated set equals tests/cases). ``make CONFIG=picb_eco1 eco`` synthesizes
the copy, brings picb's final database up to date and runs the four layout
steps into build/picb_eco1/layout/, where eco_spares.txt lists the spares
used and their distances and eco_changes.txt the cuts and branches.

The new run
-----------

``+test=dropped`` configures the unit for the ``random`` case and sends
65,540 dropped records with no samples. It reads DROPPED at 0xFFFE, at 0xFFFF
and five records past it, runs the case on the saturated count, and ends with
rst_n and three more records (tb/README.rst of the copy, section "DROPPED
saturation"). Sign-off takes twelve runs at most, so designs/picb_eco1.json
names it at seed 2, ``+test=dropped +seed=2``, in the place of
``+test=random +seed=2``: the random case runs inside it at that seed, after
the count saturates.

``make CONFIG=picb_eco1 bench-eco-run`` runs it on the patched copy, where it
passes, and ``make CONFIG=picb_eco1 bench-eco-run-fault`` on picb's RTL, where
the count wraps and the run must fail::

    BENCH FAIL at 1817352.0 ns: DROPPED five records past the limit (0x004):
    expected 0x0000ffff under mask 0x0000ffff, read 0x00000004

The unit takes the records at one beat a cycle, and the run simulates 2.08 ms
against the bench's 6 ms limit, in about a second of Verilator's time.

Sign-off and results
--------------------

Run 24 (runs/24-picb-eco1.rst) is the whole sign-off of this configuration,
with its frozen check and goals, and its own checks.

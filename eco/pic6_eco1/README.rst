pic6 ECO 1
==========

The first functional ECO of pic6 release 1.1 adds STATUS.SATURATED (bit 4),
set when the combiner clamps the weighted replica sum of a cancelled sample.
doc/interface.rst specifies the bit, and doc/plan.rst ("pic6 ECO 1") derives
the netlist change, the placement and the counts that sign-off holds the ECO
to. Release 1.1's RTL, model, cases, testbench and layout scripts are not
changed; the Makefile and the project's checks were extended for the third
configuration, which leaves pic's and pic6's layouts as they were.

==================  ==========================================================
File                Change
==================  ==========================================================
``01-rtl.patch``    ``clamped`` register in pic_combiner, ``saturation`` in
                    pic_canceller, STATUS bit 4 in pic_regs, wiring in pic
``02-model.patch``  The model's flag, the cases' new expectation, and the
                    generator of the new clamp cases
``03-cases.patch``  The cases that the patched model changes (the expectation
                    words of every params.hex) and five new six-lane cases
                    that clamp in one channel, at one end, or only through
                    the rounding half, or stay just inside the range
``04-bench.patch``  The testbench's ECO checks, in its twelve runs, and its
                    README with the checks, fault copies and weaknesses
``layout.tcl``      The change on pic6's routed database
==================  ==========================================================

``make CONFIG=pic6_eco1 source`` copies rtl/, tb/, model/ and tests/ to
build/pic6_eco1/source/ and applies the patches in name order.
``make CONFIG=pic6_eco1 eco`` synthesizes the copy, brings pic6's final
database up to date and runs layout.tcl on it into build/pic6_eco1/layout/.
``make CONFIG=pic6_eco1 eco-diff`` compares the two syntheses.
``make CONFIG=pic6_eco1 signoff`` then runs sign-off with
signoff/pic6_eco1.toml and the project's own checks, as for the other
configurations.

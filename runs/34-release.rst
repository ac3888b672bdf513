Release 1.7, run 34
===================

Run 34 was ``make release`` in a fresh clone of commit e15bbcd with an empty
build folder, in the machine's own environment. For each of the eight
configurations it built the layout from the RTL to the GDS and the hand-off
views, now with the test views, their SDC and the early copies of all four
views, ran ``signoff run --release`` and every own check. All eight gave
SIGNOFF PASS with nothing open (29 checks, 30 for pic6_eco1 and picb_eco1),
every own check passed on each, and make exited without an error after
208 min 32 s (runs/34-release-excerpt.txt). The new own checks passed on all
eight: the views check with its test-arcs, test-clocks, early-views and
sdc-test items (18 items, 19 with an ECO's or pic140's kept abstract or
picw's own) and its fifteen fault tests, and check-views-layout with its two
fault runs.

The final DEFs of all eight configurations are identical, byte for byte, to
release 1.6's (run 33), and so are the functional Liberty views, netlists,
abstracts and the SDC files of func and shift (compared for all eight;
the SPEF files differ only in their date line). The lock check has
nothing to compare in a clone; in the checkout it passed for all eight
(runs/34-lock.txt).

Views against the layout
------------------------

Each configuration's four views were timed in check-views-layout's wrapper,
flat and by the view, port by port, clock and check (506 port checks a
corner in func mode, 514 in test mode). runs/34-views.txt (written by
runs/views/layout_summary.py) gives the largest difference by mode and
corner for every configuration, pic's and picw's per-port tables, the test
views' timing groups by port group and clock, a buf_2's cost by port group
and the fault runs' lines.

=========  =========  =========  =========  =========  =====================================
Config     func slow  func fast  test slow  test fast  Largest at
=========  =========  =========  =========  =========  =====================================
pic        +6.5       +5.5       +6.5       +5.5       scan_out[6] setup
pic6       +3.8       +3.5       +3.8       +3.5       scan_out[6] setup
pic6_eco1  +3.8       +3.5       +3.8       +3.5       scan_out[6] setup
pic140     +5.3       -4.0       +5.2       -4.0       scan_out[5] setup (slow), hold (fast)
picb       +3.9       +3.5       +3.9       +3.5       scan_out[6] setup
picb_eco1  +3.9       +3.5       +3.9       +3.5       scan_out[6] setup
picc       +4.9       +3.9       +4.9       +3.9       scan_out[6] setup
picw       +4.9       +3.9       +4.9       +3.9       scan_out[6] setup (fast: scan_out[2])
=========  =========  =========  =========  =========  =====================================

The figures are the view's slack less the flat one's, in ps, at the port,
clock (clk) and check named; the tolerance is 10 ps. Every largest
difference is at a scan output, whose port net from its output buffer to
the pin is the longest of the block (pic's scan_out[6]: 742 ohm, 0.19 pF).
Every input agreed within 0.8 ps. The two fault runs failed at the damaged
arc alone on all eight configurations (about -50 ps there).

Before the early views (on the release 1.6 layouts, with the functional and
test views alone), the same comparison gave view hold slack up to 74.8 ps
above the flat one at the slow corner (pic's scan_out[1]) and 42.6 ps at the
fast, on every output, because the view's one clock-to-output table is the
late one. That was a miss of the views, not of the tolerance, and the views
script mended it with the early copies before this release, so nothing is
pending. Setup and the inputs were within 6.5 ps then as now.

The flat pass timed as sign-off times (its drivers, derates and the hand-off
SDC's reference pins) gave every one of sign-off's func-mode port figures
within the derates' share of its path, at most 63% of it. pic's least
output figure is scan_out[5]'s setup at the slow corner: +2.5107 ns at
sign-off, +2.6985 ns in the wrapper without drivers and derates, with a
derates' share of 0.2669 ns.

Capture
-------

runs/34-capture.txt has the lines of sign-off's shift-mode path tables of pic
that show capture's register checks at both corners: setup and hold at
u_sample_in/data_q[0] D from smp_data[0] (+37.552 and +0.298 ns slow, +38.120
and +0.063 ns fast), the scan path at its SCD, recovery at RESET_B pins fed
by rst_n (+34.499 ns slow) and removal at the reset synchronizers (+0.567 ns
slow, +0.185 ns fast). runs/34-scan-en-hold.txt is report_checks from scan_en
to chain 7's flops in test mode, flat in the wrapper: the hold check at a
cfg_clk flop's SCE pin is timed (+0.60 ns slow, pic).

Not run
-------

At a release sign-off runs the kit's main DRC rules only; the extra rules ran
and passed on the same layouts in runs 10, 13, 15, 18, 23, 24, 28 and 31. Not
run: the DRC density rules, timing of the views in a real chip with its own
drivers and tree, simulation of the hand-off netlists beyond sign-off's and
the own gate-level checks, the SRAM's cycle time at 140 MHz, a metal-only ECO
made by a chip team from the spare inventory, and picc's and picw's power on
any workload but the locked one. The commits after e15bbcd change documents
and run records only.

pic6: whole sign-off
====================

Run 13 was ``make CONFIG=pic6 signoff SIGNOFF_FLAGS=--record`` at commit
176ff8c, after the six-lane bench (3d2b932) and the supply feed points
(176ff8c) were in. The Makefile had changed, so make rebuilt every layout
stage of pic6. The final database came out the same as in run 12 (setup
+1.056 ns and hold +0.100 ns in the flow's report, 138,248 cells with fill,
no router violation). Sign-off gave SIGNOFF PASS with 29 checks passed, both
goals included (block interval 4,218 of at most 4,300, die area 2,758,189 of
at most 2,758,200 um2), and wrote pic6's rows into runs/signoff.csv for its
record check. Every own check passed on the routed netlist and the hand-off
views (runs/13-signoff-excerpt.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - pic (run 10)
     - pic6 (run 13)
   * - setup slack, func, slow (ns)
     - +1.031
     - +1.073
   * - hold slack, func, slow and fast (ns)
     - +0.271, +0.052
     - +0.270, +0.059
   * - setup slack, shift, slow (ns)
     - +34.499
     - +34.881
   * - clk register skew, slow and fast (ns, check-clock-tree)
     - 0.221, 0.095
     - 0.161, 0.108
   * - port register skew, slow (ns)
     - 0.132
     - 0.058
   * - synthesized cells (without buffers and ties)
     - 36,058 (34,604)
     - 41,316 (39,718)
   * - cell area (um2)
     - 968,530
     - 1,113,560
   * - signal wire (mm)
     - 2,679
     - 2,990
   * - power on the workload, typical (mW)
     - 36.92
     - 39.72
   * - IR drop, VDD and VSS (mV)
     - 0.756, not in the run 10 excerpt
     - 1.03, 0.871
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - single-cycle loops, worst slack (ns)
     - 32, +1.031
     - 36, +1.073
   * - raw-to-residual latency (cycles)
     - 10
     - 10
   * - scan chains (registers)
     - 7 x 1,312 to 1,313 on clk, 133 on cfg_clk
     - 7 x 1,479 to 1,480 on clk, 133 on cfg_clk

The two extra lanes cost no setup slack: the worst path is still an NCO
phase accumulator, now the gen_lane[0] code NCO, and the loop check and
sign-off agree on it to the picosecond (+1.073 ns, runs/13-loops.txt). The
larger die spreads the tree's sinks more evenly, so the register skew is
lower than pic's. Hold is again limited by the sample inputs at the fast
corner (smp_data[6], +0.059 ns). The ten worst endpoints of each kind are in
runs/13-worst-paths.txt, the clock figures in runs/13-clock-tree.txt and the
views check in runs/13-views-check.txt.

The six-lane bench drove the combiner into saturation at both limits, and
sign-off's coverage on pic6 took both saturating arms (lines 99.64%,
branches 99.24%). Mutants: 27 of 30 caught overall and 17 of 20 in control
logic; the five survivors are those of pic, listed in tb/README.rst.
CI (.ci/run) passed on a fresh clone of 176ff8c in 14 min 47 s, run side by
side with this sign-off.

Not run: the DRC density rules (not configured), chip-level timing of the
Liberty views, and capture mode as a timing mode of its own, as for pic.

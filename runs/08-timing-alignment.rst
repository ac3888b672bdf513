Loop report, clock tree and sign-off on the same timing
=======================================================

The loop report of run 07 gave +1.002 ns for the register path of the
gen_lane[3] carrier NCO and +1.021 ns for gen_lane[1], while sign-off's worst
setup slack on the same layout was +1.377 ns. A set of paths cannot be worse
than the whole design when both are timed alike, so we timed the gen_lane[3]
path (phase[0] to phase[31]) with one difference removed at a time. The
layout is that of runs 06 and 07, rebuilt unchanged by make from commit
6cf6b1a.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Standard-cell Liberty
     - Slack (ns)
   * - router's own extraction, nominal (loop report of run 07)
     - kit release, libs.ref, revision 0.1.4
     - +1.002
   * - kit pattern rules, capacitance x 1.12
     - kit release, libs.ref, revision 0.1.4
     - +1.042
   * - kit pattern rules, capacitance x 1.12
     - flow platform's copy, revision 0.1.3
     - +1.429 (sign-off of run 07: +1.429)

Derates, clock propagation, uncertainty and pessimism removal were the same
in both analyses (5% early and late from the SDC, propagated clocks, on-chip
variation with reconvergence pessimism removed). Two things differed. The
parasitics were the router's own extraction at nominal RC, which made this
path 0.040 ns slower than the kit's pattern rules at the slow corner's RC.
The larger part, 0.387 ns, was the cell Liberty. Synthesis, layout and the
loop report read the kit's own release in libs.ref (revision 0.1.4, which
gives each input pin a capacitance range), while sign-off took the flow
platform's older copy (revision 0.1.3, fixed pin capacitances). The later
release loads every gate with more capacitance on late paths.

The kit's release is the right reference, since it is the newer
characterization and the one the flow closed timing on. Sign-off now reads it
through [[corner]] entries in signoff/pic.toml, and the loop and clock-tree
checks read the hand-off netlist and SPEF, whose corner RC is formed as
sign-off forms it (checks/README.rst). On the same layout the three analyses
now agree. Run 08a was ``signoff run --only timing --out build/signoff-timing``
and run 08 the whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - Endpoint (slow corner, setup)
     - Loop report (ns)
     - Sign-off run 08a (ns)
   * - gen_lane[3].u_lane/u_carrier_nco/phase[31]
     - +1.042
     - +1.042203
   * - gen_lane[1].u_lane/u_carrier_nco/phase[31]
     - +1.042
     - +1.042216
   * - gen_corr[1].u_corr/u_carrier_nco/phase[31] (design's worst)
     - +1.035 (clock-tree check)
     - +1.034564

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Clock-tree check
     - Sign-off run 08a
   * - clk mean register arrival, slow (ns)
     - 1.742
     - 1.7417
   * - clk register skew, slow (ns)
     - 0.281
     - 0.2805
   * - clk mean register arrival, fast (ns)
     - 0.731
     - 0.7314
   * - cfg_clk mean register arrival, slow and fast (ns)
     - 0.486, 0.212
     - 0.4855, 0.2119

Sign-off's worst setup slack moved from +1.377 to +1.035 ns and its worst
hold slack at the fast corner from +0.100 to +0.083 ns, with no change to the
layout. The README's weakness "the loop and clock-tree checks use nominal RC"
is gone.


Clock skew
==========

The tree was built with a skew limit of 0.15 ns, and the registers of clk
reach 0.281 ns of skew at the slow corner (0.097 ns at the fast one). The
macros are not in that figure: they hang on the tree 0.53 to 0.66 ns ahead of
the register mean on purpose, for their read paths. The registers that set it
are both in the estimate input's staging slots.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival, slow (ns)
     - Clock path after the last trunk buffer
   * - u_estimate_in/s_code_rate[2][12..15]
     - 1.615 (earliest)
     - clock gate clockgate$_199, one buffer
   * - u_estimate_in/s_length[3][0..3], s_slot[3][0..3]
     - 1.896 (latest)
     - clock gate clockgate$_39, two buffers

The tree builder gives each gated branch the buffer levels that its sink
count needs and balances the branches against each other only coarsely. At
layout it estimated 0.147 ns and said that routing may add 0.092 ns more.

What it costs, from the clock-tree check on the final layout:

- Setup. On the worst endpoint (gen_corr[1] carrier NCO, freq[0] to
  phase[31], +1.035 ns) the launch register is clocked 0.084 ns after the
  capture register. On gen_lane[3] and gen_lane[1] it is 0.049 and 0.031 ns,
  and below 0.025 ns on the other seven of the ten worst. The worst path would
  gain at most 0.084 ns from a perfect tree.
- Hold. On the worst hold paths at the fast corner, from the staging
  registers s_carrier_freq[0] to the lane NCOs, the capture register is
  clocked 0.060 ns late. Of the 718 hold buffers, 293 sit on paths that start
  at u_estimate_in's staging and work registers.
- Ports. The port registers lie within 0.143 ns of the mean at the slow
  corner (u_sample_in/data_q[31], late, which helps input setup), against a
  limit of 0.5 ns. The worst port hold path (smp_data[2], +0.083 ns at the
  fast corner) has its register 0.020 ns early, which helps hold.

We tried three fixes at the tree, each from placement through routing with
the same netlist, judged by the clock-tree check on the hand-off views.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew slow (ns)
     - Mean latency slow (ns)
     - Worst setup (ns)
     - Worst hold, fast (ns)
     - Hold buffers
     - Clock buffers
   * - as built, limit 0.15 ns
     - 0.281
     - 1.742
     - +1.035
     - +0.083
     - 718
     - 3,147
   * - limit 0.08 ns (0.04 gave the same tree)
     - 0.183
     - 2.041
     - +1.076
     - +0.040
     - 2,735
     - 3,884
   * - tree evened right after it is built
     - 0.273
     - 1.748
     - +1.014
     - +0.080
     - 706
     - 3,147
   * - routed tree evened before the post-route repair
     - 0.281
     - 1.742
     - +1.035
     - +0.083
     - 716
     - 3,147

The tighter limit does cut the skew, but the tree gets 0.3 ns deeper, so
every uncommon clock path carries more derate, and hold repair needed nearly
four times the buffers for a worse hold slack. Evening the tree after it is
built changed little. The skew's only costs are the 0.084 ns on a path with
over 1 ns left and part of the hold padding, so the tree stays as built. The
trial layouts were not signed off.


Whole sign-off, run 08
======================

Run 08 was ``make signoff SIGNOFF_FLAGS=--record`` at commit 26693a6 with the
locked limits copied, including the new goal on the die area. make rebuilt
every stage from synthesis, and the layout came out the same as that of runs
06 and 07. Sign-off gave SIGNOFF PASS with 29 checks passed, goals included
(die area 2,574,092 um2 against at most 2,574,100, block interval 4,214
against at most 4,300), and wrote the new figures to runs/signoff.csv. Every
own check passed, check-views and its fault tests included
(runs/08-signoff-excerpt.txt, 08-views-check.txt, 08-loops.txt,
08-clock-tree.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (platform Liberty)
     - Run 08 (kit Liberty)
   * - setup slack, func, slow (ns)
     - +1.377
     - +1.035
   * - hold slack, func, slow and fast (ns)
     - +0.282, +0.100
     - +0.269, +0.083
   * - setup slack, shift, slow (ns)
     - +34.717
     - +34.664
   * - power on the workload, typical (mW)
     - 36.61
     - 37.10
   * - IR drop (mV, % of supply)
     - 0.845, 0.070
     - 0.866, 0.072
   * - cell area (um2), DRC, LVS
     - 965,005, 0, clean
     - 965,005, 0, clean

The ten worst setup endpoints at the slow corner and the ten worst hold
endpoints at the fast corner are in runs/08-worst-paths.txt, taken from
sign-off's path tables by runs/worst_paths.py. Setup is limited by the 32-bit
phase accumulators of the carrier and code NCOs, whose carry ripples through
about 35 gates from the low bits to bit 31 in one cycle, and then by the
combiner's weighted, rounded sum (scaled_i and scaled_q). Hold is limited by
the shortest paths of all: the sample inputs straight into u_sample_in's
input registers (input delay 0 ns), and the estimate staging registers that
load the lane NCOs, both padded by hold buffers to about 0.08 ns at the fast
corner.

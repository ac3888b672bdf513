pic6: first layout and partial sign-off
=======================================

pic6 is the same RTL as pic with REPLICA_LANES set to 6 by the define
PIC_REPLICA_LANES. Before anything else we checked that the define leaves pic
alone: at commit 9619fb7 synthesis wrote a four-lane netlist identical, byte
for byte, to release 1.0's, and the rebuilt final DEF and routed netlist were
identical too.

Synthesis of pic6 gave 41,322 cells, 10,492 of them registers, and an estimate
that meets the clock with 0.28 ns to spare (pic: 36,064 cells, 0.12 ns). The
two extra replica lanes add about 2,310 cells each, the combiner grows from
2,612 to 2,819 cells and the estimate receiver's strong staging from 5,549 to
5,929 cells. The floorplan script derived the outline from this netlist with
no change: 825,260 um2 of cells, a die of 1,456.6 x 1,893.58 um and a starting
utilization of 54.06% (doc/plan.rst).

The floorplan was then reviewed on the placed database before the clock tree
and routing. The review found two faults (rows P1 and P2 of
doc/design_review.rst). P1, the missing supply feed points, was fixed before
sign-off (signoff/pic6_power.toml). P2, the unequal band split, was left, since
placement evened the bands to 0.527 and 0.538.

The rest of the flow ran unchanged. The router reported no violations, and
the flow's own report gave setup +1.056 ns and hold +0.100 ns, so the ECO stage
had nothing to repair. ``signoff run signoff/pic6.toml --only
logic,timing,layout`` on this layout passed all 20 checks it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - pic (run 10)
     - pic6 (this run)
   * - cells at placement
     - 41,913
     - 47,944
   * - setup slack at placement, flow (ns)
     - +1.329
     - +1.268
   * - global route, last pass
     - 5 gcell edges over the adjusted capacity by 6 tracks, all with free
       tracks
     - 2 gcell edges over the adjusted capacity by 2 tracks, all with free
       tracks
   * - band density after placement
     - 0.507, 0.524
     - 0.527, 0.538
   * - utilization after the ECO stage (placer's figure)
     - 64.6%
     - 65.8%
   * - setup slack, func, slow, sign-off (ns)
     - +1.031
     - +1.0725
   * - hold slack, func, fast, sign-off (ns)
     - +0.052
     - +0.0585
   * - clk register skew, slow (own check)
     - 0.221
     - 0.161
   * - power on the workload, typical (mW)
     - 36.92
     - 39.72
   * - IR drop, VDD (mV, %)
     - 0.756, 0.063
     - 1.03, 0.086

The worst setup path is again an NCO phase accumulator, now the gen_lane[0]
code NCO (phase[0] to phase[30]), and the worst hold path again a sample input
(smp_data[6] into u_sample_in at the fast corner). Not run here: DRC, LVS and
the function checks on the netlists, which the whole sign-off of run 13 covers.

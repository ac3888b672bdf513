Idle inverter removed
=====================

Reading the hand-off SPEF back (check_annotation in flow/parasitics.tcl) left
one driver without parasitics in run 08: ``_2997_``, an sg13g2_inv_2 whose
output had no net. Synthesis had built the scan_en path of the lane clock
gates from two inverters. When the floorplan joins every clock gate's test
enable to scan_en, it removes the old driver of that net when it is a tie
cell or a buffer, but not an inverter, so this one stayed, placed and routed
at its input, with nothing to drive. It was the only cell of the layout with
no load. Commit 2560280 lets the floorplan remove idle inverters too, and the
final layout now has none (0 of 46,768 nets unannotated in the hand-off
SPEF).

One cell fewer changes the placement from there on, so run 10 was a whole
``make signoff SIGNOFF_FLAGS=--record`` at commit 2560280. It gave SIGNOFF
PASS with 29 checks passed, goals included, and every own check passed
(runs/10-signoff-excerpt.txt and the other run 10 files).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - setup slack, func, slow (ns)
     - +1.035
     - +1.031
   * - hold slack, func, slow and fast (ns)
     - +0.269, +0.083
     - +0.271, +0.052
   * - setup slack, shift, slow (ns)
     - +34.664
     - +34.499
   * - clk register skew, slow and fast (ns)
     - 0.281, 0.097
     - 0.221, 0.095
   * - port register skew, slow (ns)
     - 0.143
     - 0.132
   * - hold buffers
     - 718
     - 1,032
   * - cell area (um2)
     - 965,005
     - 968,530
   * - signal wire (mm)
     - 2,695
     - 2,679
   * - power on the workload, typical (mW)
     - 37.10
     - 36.92
   * - IR drop (mV, % of supply)
     - 0.866, 0.072
     - 0.756, 0.063
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Setup is limited, as before, by the NCO phase accumulators, now those of
gen_corr[1] (phase[0] to phase[30], +1.031 ns). The worst hold endpoints are
now all sample inputs into u_sample_in's input registers at the fast corner
(smp_data[12], +0.052 ns), which are clocked 0.02 to 0.04 ns after the
register mean there while the input delay counts from the mean. The hold
repair padded them to about 0.05 ns, with 314 more hold buffers than in run
08, 388 of the 1,032 on paths from the estimate input's staging and work
registers (runs/10-worst-paths.txt, 10-clock-tree.txt).

The clock skew of the new tree is 0.221 ns at the slow corner. The earliest
registers are gen_corr[2].u_corr/dump_data[50..52] (1.662 ns) and the latest
u_estimate_in/band1_enable[6..8] (1.883 ns). It costs the worst setup path
0.075 ns (the launch register of the gen_corr[1] carrier NCO is clocked that
much after the capture register) and the worst hold paths the 0.02 to 0.04 ns
above. The tree trials of run 08 were made on the earlier layout and are not
repeated; they showed that a tighter skew limit costs more hold buffers than
it saves.

Trial layout at six lanes
=========================

The first pass of the layout flow took the six-lane netlist of run 01 through
floorplan, placement, clock tree, routing and the post-route round, from the
working tree after commit d221bc9 (the flow was committed later as 64695dc).
It showed that the floorplan of the plan holds and that timing has margin
everywhere, so the lane count could be set from size alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Notes
   * - placement
     - +1.249
     - -0.669 (before the tree)
     - band densities 0.523 and 0.535
   * - clock tree
     - +0.587
     - +0.100
     - 418 hold delay cells on macro inputs
   * - final
     - +1.106
     - +0.100
     - 0 router violations, 0 antenna violations

The worst placed paths were the SRAM read data into the wrapper registers
(+1.28 ns, the macro's clock-to-output is 6.8 ns at the slow corner), the
carrier NCO loop of a correlator lane and the combiner's weight product, none
of them an RTL problem. The congestion report after global routing listed four
gcells in band 2 over capacity by one or two tracks, at the mouth between the
west column and the residual buffers' pin edge, and the router cleared them.
The derated early clock of the macros came out at 0.33 to 0.52 ns at the slow
corner and 0.11 to 0.22 ns at the fast corner (build/layout/cts_macro_clock.txt).

This run's database was overwritten by later runs. Its cell area was not kept.

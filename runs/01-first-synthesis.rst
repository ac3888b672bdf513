First synthesis and the replica lane count
==========================================

The first synthesis of the whole RTL (commit d221bc9 with REPLICA_LANES set to
six, slow corner, inferred clock gating, registers kept) gave 40,621 cells, of
which 10,425 are registers, and 1,375,386 um2 including the six macros. The
specification estimates about 31,000 standard cells, and the plan sets the lane
count within 4 to 8 to come nearest to that figure.

.. list-table:: Cells by unit (synthesis, slow corner)
   :header-rows: 1

   * - Unit
     - Six lanes
     - Four lanes
   * - gen_lane[*].u_lane, each
     - 2,258 to 2,282
     - 2,254 to 2,269
   * - gen_corr[*].u_corr, each
     - 4,708 to 4,768
     - 4,724 to 4,749
   * - u_estimate_in
     - 5,918
     - 5,543
   * - u_combiner
     - 2,827
     - 2,606
   * - control, readers, wrappers and the rest
     - 4,268
     - 4,258
   * - total
     - 40,621
     - 35,411

Each lane costs about 2,600 cells with its share of the staging and the
combiner, so five lanes come to about 38,000 and four to 35,411. Four is the
count nearest to 31,000, and REPLICA_LANES is now 4. The unit then removes up to
four strong satellites per block. The block interval does not depend on it.

The estimate receiver is larger than planned (5,543 against 3,500 cells)
because the kit has no enable flop, so each staging bit carries a hold
multiplexer where synthesis did not infer a clock gate. The correlator lanes
sit at the top of the plan's range. The figures were read from
build/synth/units.tsv of the two runs (the four-lane run is make synth with
LANES=4).

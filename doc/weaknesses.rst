=================
Known weaknesses
=================

These are the known weaknesses of the signed-off configurations, none of which
fails a target, and the checks that were not run. The figures name the run
that made them (runs/).

Throughput
==========

- A set's beats behind a W3 record wait until the block before starts pass 3,
  and each adds a cycle to the block interval (run 36). With one record per
  lane and channel the interval stays at 4,253 cycles or less (pic6 4,263),
  but duplicate or dropped records behind a W3 record add three cycles each,
  so about 16 of them would pass the limit of 4,300 at four lanes. We have not
  run such a set.

Timing and the hand-off views
=============================

- acc_ready drives the result link's output hold multiplexer as well as a
  flop, since only a one-cycle ready latency would avoid it.
- pic's clock tree of clk has 0.221 ns of register skew at the slow corner,
  against the 0.15 ns it was built for. It costs the worst setup path
  0.075 ns and the worst hold paths (the sample inputs) 0.02 to 0.04 ns,
  which hold buffers make up. A tighter tree cost far more hold buffers
  (runs/08-timing-alignment.rst, runs/10-idle-inverter.rst). pic6's tree has
  0.161 ns and pic140's 0.240 ns (run 18).
- The timing model writer gives each output one clock-to-output table, from
  the late paths. The early views move each output's tables by its
  early-late difference taken at the mode's load, so at another load the
  last stage's own early-late difference (under 1 ps here) is not in them.
- The views hold no recovery or removal arc by name: the resets' setup and
  hold stand for them, as the timer writes them.
- check-views-layout derives its 10 ps tolerance on these layouts. Its
  largest term, the port net's resistance that the view lumps into a pin
  capacitance, grows with the net (6.5 ps at pic's scan_out[6], 742 ohm), so
  a layout with a longer port net could need the views written otherwise.
- In check-views-layout's pass timed as sign-off times, most port figures
  come within 2 ps of sign-off's, and some on long estimate-link nets up to
  31 ps (picb ECO 1's est_data[33] hold, slow corner), all within the
  derates' share of their paths. We have not traced where the two sessions
  time those driven port nets apart.
- check-views-layout needs the routed views, so CI does not run it; make
  signoff and make release do.
- check-views' test items check which arcs exist and to which clocks, not
  their values, and its netlist trace propagates test_mode through
  combinational cells only and counts every non-clock input of a clocked
  cell as data.
- The fast corner pairs cells at -40 C with SRAM macros at -55 C, as the kit
  ships them.
- check-views compares the port budgets with a lower bound of each margin,
  and its parsers read only the Liberty, SDC and SPEF forms that these views
  use.

Floorplan
=========

- The floorplan splits units that belong to neither band half to each band,
  so the bands start at unequal density (row P2 of doc/design_review.rst).
  Placement evens them out.

Testbench and mutants
=====================

- Sign-off's mutants check leaves the same five mutants alive in all six
  configurations other than pic140, none of which any behaviour at the ports
  shows. In pic140, whose variant files change the draw, it leaves two more
  (26 of 30 and 16 of 20 caught, run 18). They are a carry term of the code
  NCO's load-time difference, which the receiver's rate clamp keeps out of
  reach, and an early acknowledge of register-port memory accesses, which
  loses a code read that meets a lane fetch. The locked bench never makes
  such a read. The project's code-read bench (make check-code-wait,
  checks/code_wait_tb.sv) does, and its data check fails on a copy with that
  mutation (check-code-wait-fault, which CI runs on pic, pic6, pic6_eco1 and
  pic140; run 22, runs/22-code-wait.txt). Sign-off still counts the mutant, since its bench
  is the locked one. tb/README.rst lists each survivor with its reason.
- The testbench brings the unit up by reloading the codes before it clears
  CODE_LOST, and checks none of the cycle rules of smp_ready and est_ready at
  a block's last word or behind a waiting beat. It never stops clk during
  rst_n, sets HOLD before the first block or writes a code slot in use. Run
  36 ran these cases once on pic's RTL, in directed cases that print what the
  ports do (runs/ports/), which are not part of the testbench, sign-off or
  CI.
- At four lanes the combiner's 10-bit saturation cannot be reached (the
  weighted sum stays within 504). pic6's bench drives it to both limits and
  covers both arms. Builds of seven or eight lanes run only their lanes case
  (make bench-lanes), so saturation is not simulated there, and pic6's
  rounding cases use four of its six lanes.

pic140
======

- pic140's SRAMs run back to back at 7.1429 ns, and neither the kit's
  Liberty views nor the datasheet give a minimum cycle time, only a 0.4 ns
  pulse width. The cycle is unchecked (row F5 of doc/design_review.rst).
- pic140's faster adders depend on keep attributes on their prefix terms. A
  synthesis that ignored them would fold the trees back into carry chains
  (tools/README.rst).
- pic140's link and scan port registers are placed by timing, not at their
  pins (row F4 of doc/design_review.rst), and its least output margin at
  sign-off is +1.252 ns (scan_out[1]), against +2.07 ns at 115 MHz in pic.

Spare cells
===========

- pic, pic6 and pic140 carry no spare cells, so pic6 ECO 1 needed new base
  layers, and a later functional change in them will too. picb carries them.
- picb's spares are 680 cells of 12 types in 102 clusters. The farthest
  standard cell is 308 to 331 um (Manhattan) from the nearest spare of each
  type, at the east edge beside the memories (run 23).
- The spare mix has no OAI, XNOR or three- and four-input AND and OR. An ECO
  builds them from the types there, at one or two gates more.
- A change needs no more spares of a type than the clusters within reach
  hold (two NAND4 and one of each other gate a site). A new register must be
  on clk, or on cfg_clk at u_reg_port's site, since the spare flops are on
  those trees.

pic6_eco1
=========

- The testbench sees the rise of SATURATED only through the ports, no
  earlier than three cycles after its block is complete, and surely once
  BLOCKS counts the block. The exact cycle rests on two assertions in the
  patched RTL, which every run checks.
- Clamping sums left in the combiner at the end of a reset cannot be made
  from the ports at the minimum reset length, since the lane enables reset
  and the clock runs. That case is shown only as "nothing sets the bit until
  the first block after the reset". The ECO copy's tb/README.rst lists these.
- The ECO's router pass marked one segment of a held clock net
  (clknet_0_gen_corr_2__u_corr__0002_) as tapered where a new wire passes
  closer than its non-default spacing. The wire did not move, and the net
  counts among the nets routed again (runs/15-pic6-eco1.rst).

picb_eco1
=========

- The metal-only ECO stage routes in a scratch session and joins the result
  to the patched layout by rewriting the DEF (eco/picb_eco1/splice.py), which
  reads only the DEF forms that this router writes.
- Where a branch meets its net, splice.py closes gaps under the spacing rule
  that the router did not see, since the scratch session shows it the net's
  metal only as the branch's pin.
- Cut pins leave metal with an open end. These are the old enable's routes
  to the two clock gates (part of them no longer joined to its driver) and
  the ends of three tie trunks, 14 dead ends in check_wiring (run 24). No
  mask rule or check fails on them, but they stay on Metal1 to Metal5 as
  floating or open-ended metal.
- The router's shorts of a branch with its own net's held metal are left out
  of the scratch session's count, and only the rule check of the spliced
  layout judges them.
- picb_eco1's bench names twelve runs, sign-off's most. Its new run,
  test=dropped at seed 2, takes the place of test=random at seed 2 and runs
  the random case at that seed after the count saturates, so seed 2's random
  traffic on an unsaturated count is no longer run there.

picc
====

- picc's variants of the replica lane, combiner, canceller, estimate receiver
  and top let registers hold between samples where picb's loaded a value that
  nothing read, so no equivalence proof covers them. The bench does, on the
  RTL and both netlists.
- The correlator lane's variant only connects scan_en to the new code window,
  but the equivalence checker leaves its proof undecided with a gate behind a
  gate, so it is covered by the bench too. The code window is proved on its
  own.
- The gate monitor counts the 48 gates of the RTL on the workload run only.
  The 734 gates that synthesis infers are seen only in sign-off's activity
  (runs/power/picc/gates.tsv).
- The gate monitor's counts are upper bounds per block, so a gate that opens
  a few cycles more than it needs within its bound passes, and the correlator
  lanes' gates are planned as open in every cycle.
- picc's power is that of the locked workload, which cancels 8 blocks in
  46,123 cycles. A receiver that cancels block after block keeps the gated
  stages busy longer and draws more.
- picc's tree takes its slew aim from set_max_transition -clock_path in the
  clock-tree session, which this router's tree builder reads and OpenROAD's
  own does not (flow/cts.tcl).

picw
====

- picw's synthesized netlist is picc's byte for byte, so its proofs, gate
  monitor, coverage and mutants, which ran again in run 31, cannot find
  anything that picc's did not. The layout-dependent checks (sign-off's
  gate-level bench, scan shift, reset X, latency, loops and the views) are
  picw's own.
- The soft blockages keep the placer's cells out of row T's channels, so
  part of the combiner (149 cells) and the canceller's wiring sit in the
  north band or cross the centre channel instead. The centre channel
  carries 268 nets at the cut through the raw buffers against 278 usable
  tracks, the least headroom of the three (runs/31-crossings.txt).
- The north band is set by its 12-row floor and not by equal density, and
  it starts at 0.205 against the middle band's 0.446. Its cells are the link
  registers, so the band is mostly wiring room.
- The spare grid's offsets and the control sites were fitted to the cells of
  picw's first placements; another layout of the same floorplan moved a
  repair buffer to 407 um from the nearest spare (layout D, run 31) before
  one north site was moved.
- The place-stage congestion maps and crossing counts come from OpenROAD's
  global router on the placed DEF, not from the router's own global route.
- picw draws 0.163 mW more than picc on the workload, for its longer clock
  root and link wires.

Not run
=======

At release 1.7 (run 34), the following were not run:

- the DRC density rules
- timing of the views in a real chip, with its drivers, clock tree and
  derates (check-views-layout times them in a wrapper of ours)
- simulation of the hand-off netlists beyond sign-off's and the own
  gate-level checks
- the SRAM's cycle time at 140 MHz
- a metal-only ECO made by a chip team from pic_spares.txt
- picc's and picw's power on another workload

At a release sign-off runs the kit's main DRC rules only. The extra rules ran
and passed on the same layouts in runs 10, 13, 15, 18, 23, 24, 28 and 31. The
lock check has nothing to compare in a clone, so it ran in the checkout.

To keep CI within its 20 minutes, these are left to ``make signoff`` (runs 23
to 25, 28 and 31):

- picb's and picc's flow through placement and spare check, which picw's
  steps repeat with picc's netlist and the same spare kinds on the landscape
  floorplan and its own spare plan
- picw's equivalence of the placed netlist, which took over two minutes of
  CI; sign-off's equivalence of its final netlist covers it
- picb's early sign-off
- the spare check's fault tests
- picb_eco1's, picc's and picw's coverage and mutants, and picw's bench (its
  netlist is picc's, whose bench CI runs)

picb's sign-off function checks in CI are pic's (the same RTL, design file
contents and bench). The ECOs' layouts are made on their starts' routed
databases, which CI does not build, so CI runs no layout step for them.
pic140's flow is left to make signoff. CI runs the code-read bench and its
fault run on pic, pic6, pic6_eco1 and pic140 only, because picb's RTL is
pic's, and picb_eco1 and picc change neither the register port nor the code
readers.

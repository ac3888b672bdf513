=================
PIC design review
=================

The plan was reviewed before design work by reviewers who had no part in it
and had only the specification's requirements and the plan. They worked
concrete cases through it and reported the faults they could show. Rows 1 to
16 come from that review. Rows S1 to S4 come from a second review of the plan,
which worked through resets, set pairing, short codes and the code memories.
Rows P1 and P2 come from a review of the six-lane configuration's floorplan
(pic6), made on its synthesized and placed database before its clock tree and
routing. It worked through the outline, the west pins, the macros, the power
feed, the clock tree and the port and loop budgets, and found those sound
apart from the two rows. Rows E1 to E4 come from a review of pic6 ECO 1 by a
reviewer with no part in it, before its sign-off: the specification of
STATUS.SATURATED, the RTL patch, the gates of the layout script against the
RTL's rounding (checked exhaustively over the bits that decide a clamp), the
qualifier, resets, scan insertion, clock leaves, the derived counts and the
integration notes. It found the gates, qualifier, reset and read path sound.
Rows G1 to G3 come from a review of the plan's section on the 140 MHz grade
(pic140), made before design work by a reviewer who had the requirements,
the plan, the locked limits and pic's run records. Rows F1 to F8 come from a
review of pic140's floorplan on its synthesized, placed and first routed
database (trial layout of run 18, before the changes below) by a reviewer
with no part in the floorplan. It measured the read-register and port
distances, the macro clock lead on every read register and the macro inputs'
margins, and found the outline, pins, keep-outs, closed gaps, hold-buffer
room, macro input setup and port budgets sound. Rows S1 to S4 come from a
review of the plan's section on revision B and its metal-only ECO, before
design work, by a reviewer who had the specification's requirements, the
plan, pic's locked limits and the project's flow, documents and run records.
Row B1 is our own check of picb's floorplan before its layout was signed off:
a trial of the ECO stage on the first placed and routed picb found it. Rows
C1 to C5 come from a review of the plan's section on revision C, low power,
before design work, and row C6 is our own check of picc's floorplan and clock
tree before its layout was signed off. Row W1 comes from a review of the
plan's section on the landscape derivative picw, before its floorplan was
drawn, by a reviewer who had the requirements, the whole plan and the kit's
abstracts, and row W2 is our own check of picw's floorplan. Rows V1 to V5
come from a review of the plan's section on views for test, held to the
layout, before the work, by a reviewer who had the requirements, the plan and
the hand-off views of release 1.6. Every
fix is in PIC specification and plan, PIC ports and registers, the
integration notes, the ECO's patches, pic140's variant files and settings, or
picb's flow settings.

The last column names the testbench run (by its +test name), the run record in
runs/, the CI floorplan check (flow/check_floorplan) or the sign-off check that
covers the row. Every bench run named here passed on the RTL, on the
synthesized netlist and on the routed netlist in the whole sign-offs of runs
04 and 07, and the layout checks named here passed in the same runs (see
runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The code memory mask was tied high and the port is 32 bits wide, so a
       low-half write also wrote the high half and the second write destroyed
       the first.
     - high
     - The low half is staged and the high half writes the whole word. A high
       half with nothing staged is dropped and sets STATUS.SEQUENCE.
     - +test=codes, which loads full slots through the register port, reads
       them back, runs blocks with them and writes high halves out of order.
   * - 2
     - With six lanes in block k and five in block k+1, the gated sixth lane
       kept adding its last product to every replica sum of block k+1. From a
       random start, unused lanes added random values.
     - high
     - The combiner masks each lane with its enable for the block, held in a
       reset flop.
     - +test=lanes, with sets of 6, 5 and 0 strong records, on the RTL and on
       the netlist from a random start state.
   * - 3
     - Each half of the register handshake was reset only by its own reset.
       After one reset alone the last access was repeated, or a request was
       acknowledged with no access done, or acknowledged during reset.
     - high
     - A reset of either domain returns both halves to idle. A cut access is
       not acknowledged, and a request still held after both resets is served
       once.
     - +test=reset_clk, +test=reset_cfg and +test=reset_both, which assert
       each reset alone and both at 120 ns in every cycle of a register
       access, then access in the first cycle after the reset.
   * - 4
     - With more strong records than lanes, the extra record had no lane to
       take it and est_ready could stay low for good.
     - high
     - Records with an index of REPLICA_LANES or more are accepted, dropped
       and counted in DROPPED.
     - +test=lanes, with a set of six strong records at four lanes, and the
       same run on copies of the RTL built for 6 and 8 lanes (make
       bench-lanes).
   * - 5
     - est_ready was held low only while a record was owed to a running
       block, so set k+1 arriving before block k started overwrote set k.
     - medium
     - A header waits until its staging part has been loaded by the block
       before.
     - +test=sets, which sends sets far ahead of their blocks and late.
   * - 6
     - One register read takes 14 to 27 clk cycles, so a 512-word residual
       readout spanned two or three blocks.
     - medium
     - HOLD keeps the shown buffer from the canceller, and WINDOW_BLOCK gives
       its block.
     - +test=window, which reads a held window against the model and checks
       the stall and WINDOW_BLOCK.
   * - 7
     - A negative code rate wrapped the chip index to 2,047, a length of 1 at
       1.5 chips per sample gave chip 1, and eight lanes at 8 chips per sample
       could not be fed by one memory.
     - medium
     - Lengths are clamped to 64 to 2,048 and rates to below 0.5 chip per
       sample, and phases into the code. Each clamp sets STATUS.RANGE, as in the
       model.
     - +test=codes, with records at and beyond each bound checked against the
       model and STATUS.RANGE.
   * - 8
     - Products of 8-bit residuals and 8-bit sine and cosine reach 2^15, so
       1,024 of them reach 2^25 and wrapped the 24-bit accumulators.
     - medium
     - Each mixed product is rounded and saturated to +-8,191 before it is
       accumulated, so the sum always fits.
     - +test=saturation, with a strong in-phase tone at weight 0 correlated
       by a matching carrier.
   * - 9
     - Nine dumps per pass met an 8-cycle gap, so the next pass overwrote sums
       before they were sent, and a stalled result link lost more.
     - medium
     - Sums are copied to dump registers, and a pass starts only when the
       queue has taken the nine results before it.
     - +test=stalls, which holds acc_ready low across several passes and
       then releases it.
   * - 10
     - Band 1 held about 14,700 cells in 400 um and band 2 about 14,900 in
       500 um, so band 1 would start near 60% and end near 78%.
     - medium
     - Band heights are set from the first synthesis's area by unit, so both
       bands start at the same density.
     - Run records 02 and 04 in runs/, with the density and congestion of
       each band (0.509 and 0.524 after placement at four lanes).
   * - 11
     - After 5% derates, a 0.5 ns early macro clock is worth 0.3 ns at the
       slow corner and 0.15 ns at the fast, against about 1.15 ns of hold.
     - low
     - Delay cells are sized per macro input at both corners, and the flow
       reports the derated offset.
     - Sign-off hold at the slow and fast corners, and the flow's report of
       the derated macro clock offset (build/layout/cts_macro_clock.txt), both
       in run 04.
   * - 12
     - The size table added up wrongly and undercounted the correlator lanes
       in a kit without adder cells.
     - low
     - The sum and the correlator range are corrected. The lane count rule
       stands, since 4 to 8 lanes are accepted.
     - Run record of the first synthesis in runs/, with cells by unit.
   * - 13
     - Two register stages on the residual write route made the latency
       exactly 11 cycles, with no margin.
     - low
     - One register stage is allowed, which gives 10 cycles.
     - Gate-level latency measurement on the routed netlist (make
       check-latency), 10 cycles in run 03.
   * - 14
     - The planned die of 1,340 x 1,740 um has a ratio of 1.2985, not 1.3.
     - low
     - The outline keeps the exact ratio and is derived again from the first
       synthesis.
     - flow/check_floorplan in CI, which checks the die ratio and the
       starting utilization.
   * - 15
     - Rows B and M back to back put Metal4 supply stripes of opposite nets
       across the seam, and edge stubs of macros side by side broke spacing.
     - high
     - Macros never abut. A closed channel is a 5 um gap under a hard
       placement blockage with no signal routing below Metal5.
     - flow/check_floorplan in CI, which checks the gap between every pair of
       macros and the keep-outs, and DRC and LVS of the GDS in sign-off.
   * - 16
     - With a current-and-next code window anchored on prompt, the late tap
       needed chip 63 of the dropped word after every word boundary.
     - medium
     - The correlator's window is anchored on the late tap, so early and
       prompt fall within it.
     - +test=codes, with correlations across every word boundary and the
       code wrap, against the model.
   * - S1
     - A reset of one domain alone cleared the other domain's half of the
       handshake asynchronously, so a strobe or address could be captured
       half changed or go metastable, and reg_ack fell at any time.
     - high
     - Each domain takes the other's reset through a synchronizer, both edges,
       as a synchronous clear. Held address and data have no reset. The
       minimum reset length of 120 ns covers the synchronizer.
     - +test=reset_clk and +test=reset_cfg, which assert each reset alone at
       120 ns in every cycle of an access, from a random start state, and
       check reg_ack. Sign-off's clock-domain crossing check.
   * - S2
     - The end-of-set beat of an empty set k+1 was accepted while set k still
       waited for its block, so later sets paired with the wrong blocks.
     - high
     - The end-of-set beat also waits until every staging part of the set
       before has been loaded.
     - +test=sets, with sets without records between full sets, sent ahead
       of their blocks.
   * - S3
     - When the last word of a code is short (length 65 leaves chip 64 alone
       in word 1, and 129 and 1,025 alike), a two-word window cannot refill in
       time.
     - medium
     - A length whose last word holds 1 to 31 chips is rounded down to a
       multiple of 64 and sets STATUS.RANGE.
     - +test=codes, with lengths 63, 64, 65, 96, 1,023, 2,046, 2,048 and 2,049
       and rates near 0.5 chip per sample.
   * - S4
     - rst_n cleared the staged low half, so a high half written after it
       wrote 32 wrong chips, and an asynchronous reset could break a macro
       input's hold.
     - high
     - rst_n sets STATUS.CODE_LOST, and the host reloads both memories. A high
       half with nothing staged is dropped and sets SEQUENCE. Macro enables
       clear at the next clk edge.
     - +test=reset_clk, which asserts rst_n during code writes, checks
       CODE_LOST and SEQUENCE and reloads. Sign-off hold at both corners.
   * - P1
     - pic6's sign-off had no supply feed points. signoff/pic6.toml included
       no power file, so make CONFIG=pic6 signoff stopped at
       check-power-sources, and without one sign-off feeds each rail along
       every TopMetal1 pin, which reads better than the 162 VDD and 171 VSS
       strap crossings that the chip's grid provides.
     - medium
     - flow/ir_sources.py writes signoff/pic6_power.toml from pic6's final
       DEF (make CONFIG=pic6 power-sources), and pic6.toml includes it, as
       pic.toml includes pic_power.toml.
     - make CONFIG=pic6 check-power-sources and the ir check of pic6's whole
       sign-off (run 13).
   * - P2
     - The band heights count every unit outside both band lists half to
       each band. In pic6 the estimate receiver's weak staging (85,241 um2)
       outweighs its strong staging (44,678 um2), and u_regs and u_block_ctrl
       (18,236 um2) are placed in band 2, so band 1 holds about 394,300 um2
       and band 2 about 430,900 um2. The derived bands then start at 0.399
       and 0.460 density, not equal. pic has the same split.
     - low
     - None. Placement evens the bands out (0.527 and 0.538 in pic6, 0.507
       and 0.524 in pic), and pic6's global route has no overflow. A split by
       instance name would also move the released four-lane floorplan.
     - place_bands.txt and the global route of run 12, the detailed route
       of run 12 with no router markers, and sign-off's DRC with no markers
       in run 13.
   * - E1
     - The integration notes' pic6_eco1 table had no chain lengths, while
       two chains grow by one register each, so a chip's test set-up built
       from pic6's lengths would shift one bit short on them.
     - medium
     - doc/integration.rst gives each chain's length as check-floorplan
       traces it in the ECO's final database, and the full shift length.
     - check-floorplan and check-scan on pic6_eco1 (run 15).
   * - E2
     - No sign-off had run on the ECO's current layout: the only one was on
       an older database, with a configuration changed since.
     - medium
     - The whole sign-off of pic6_eco1 on its final layout, with the
       project's own checks.
     - Run 15, and the release run 16.
   * - E3
     - The goal on nets routed again (89 plus 55 releases) was no bound,
       since the router also marks tapers on held clock nets with a
       non-default rule, which the script does not count: 55 releases and one
       taper would fail sign-off with the script passing.
     - low
     - The goal adds the 49 held nets with a non-default rule: 89 + 55 + 49
       = 193 (doc/plan.rst, pic6 ECO 1).
     - The goals check of run 15.
   * - E4
     - No case exercised the rounding half at the clamp edges. A flag taken
       from the unrounded sum passed every SATURATED check, since the
       clamping cases sat far from 511.5 and -512.5.
     - low
     - Cases l6/saturation_q_high (Q clamps at +511 only through the
       rounding half), l6/saturation_i_low (I alone at -512) and
       l6/saturation_kept (sums up to -512.43 and +511.40 that must not
       clamp), and a model test at one LSB round both edges.
     - +test=saturation, which fails on RTL copies with the unrounded flag
       or without the I low or Q high clamp (eco/pic6_eco1/04-bench.patch,
       tb/README.rst in the copy).
   * - G1
     - The plan registered the products and taps ahead of each
       accumulate-and-dump, which pic already does, so the loop holds only
       the 24-bit add and the load clear. tap_q to sum_q had +1.248 ns at
       115 MHz, about -0.26 ns at 140 MHz, and 7 of the 18 accumulators had
       less than the 1.506 ns that the grade takes.
     - high
     - A faster adder inside the one cycle, as for the NCOs: each accumulate
       in blocks with looked-ahead carries (variants/pic140/
       pic_correlator_lane.sv), and prefix adders in both NCOs. A split
       accumulator with a registered carry is ruled out.
     - The loop report on pic140's routed netlist at 140 MHz (check-loops,
       run 18) and make CONFIG=pic140 equiv-variants, which proves each
       variant equal to pic's module (run 18).
   * - G2
     - No area budget on a fixed outline: pic's core and macros leave
       716,100 to 739,900 um2 of standard cells inside the 54% band, pic has
       725,511, and the plan let utilization follow the cells.
     - high
     - pic140 keeps pic's outline only while its cells fill it within the
       band, and the floorplan stops otherwise. The die-area goal of pic's
       outline stands in signoff/pic140.toml until the limits take it.
     - The cells entering pic140's floorplan (731,624 um2 for pic's RTL in
       run 17, 732,887 um2 with the variants in run 18, 54.20%), the
       floorplan check and the die-area goal of run 18.
   * - G3
     - A define in the shared RTL would break pic6 ECO 1, whose patch
       applies by context to the combiner and the canceller, and would edit
       the frozen design's RTL.
     - high
     - rtl/ stays byte-identical. pic140's changes are variant files with
       pic's module names, named only in designs/pic140.json.
     - make release (runs 19 and 21): pic6_eco1's source step applies its
       patches, and the final DEFs of pic, pic6 and pic6_eco1 equal release
       1.2's. Run 21 followed a refresh of the bench patch's README hunk,
       which a later edit of tb/README.rst had left without a match.
   * - F1
     - The first variants left 739,058 um2 of cells at the floorplan, 884
       um2 under the band's upper edge of 739,941 um2 on pic's core (54.46%),
       so any later growth would have stopped the floorplan.
     - medium
     - The NCO variants keep only the adder terms that a sum reads, which
       removed 61 idle cells as well: 732,887 um2 (54.20%) with 7,054 um2 to
       spare. A new outline at 54% would be derived as pic6's was, with the
       die area as the grade's cost.
     - The floorplan check and the goals check of run 18.
   * - F2
     - The 0.5 ns lead, set on the register mean, left u_code_rep's earliest
       read register 0.374 ns after the derates, and the SRAM read the
       design's least slack (+0.260 ns). At the Liberty's largest
       clock-to-data the read needs 0.458 ns of derated lead.
     - medium
     - flow/pic140.tcl sets the lead to at least 0.6 ns on each macro's
       earliest read register after the slow corner's derates, and the tree
       stage stops if a macro falls short.
     - The clock-tree check and sign-off's slack in run 18.
   * - F3
     - The 256-word macros' read registers stood 115 to 421 um from their
       A_DOUT pins (u_raw0), with 54 fF on a read net that repair may not
       buffer, against the macro's limit of 64 fF.
     - medium
     - flow/pic140.tcl places each read register, locked, in the rows
       outside its macro's pin halo nearest its pin before the first
       placement.
     - runs/read_registers.tcl on the final DEF of run 18, and sign-off's
       electrical check.
   * - F4
     - The link and scan port registers are placed by timing, not at their
       pins: smp_ready's flop stands 1,101 um from its pin and the chain end
       of scan_out[6] 2,364 um, which leaves the least output margin.
     - low
     - None for pic140: every port budget holds with more than 1.1 ns. A
       region at the west pins would move the placement that pic shares.
     - Sign-off's port slacks in run 18.
   * - F5
     - Neither the SRAM's Liberty view nor its datasheet gives a minimum
       cycle time, only a 0.4 ns pulse width, and a back-to-back access at
       7.1429 ns is unchecked.
     - medium
     - None possible in this project: it is listed as an unchecked
       assumption in the README.
     - Not checked.
   * - F6
     - Global routing is left with an overflow of 32 at the north-west
       corner of u_res0, where row M juts 54 um further west than row B (pic
       has 6 there).
     - low
     - None: the detailed route ends with no violation. In run 18's layout
       the global route leaves an overflow of 12 at three places.
     - route_congestion.rpt and the router's violation count of run 18.
   * - F7
     - Rows B and M sit 0.06 um lower than pic's, since the band heights are
       split again from pic140's netlist.
     - low
     - None: the macros are internal, and the outline, pins and abstract are
       pic's.
     - check-views item abstract-unchanged against pic's views (run 18).
   * - F8
     - Placement is timed without the macro clock lead, so the 256 read
       endpoints show -0.17 ns there and weigh on timing-driven placement.
     - low
     - None: the tree applies the lead, and the read registers are now
       locked at their pins before the first placement.
     - place_failing.tsv and sign-off's slack in run 18.
   * - S1
     - Spare budget against the band and the locked outline: pic's core
       leaves 14,430 um2 below the 54.5% band edge, a cluster of two of each
       gate takes about 503 um2, and an own outline at 54% would fail the
       locked die-area goal that picb takes with pic's limits.
     - high
     - The spares get at most 12,000 um2, and the mix and grid are derived
       from that budget: 680 cells in 102 clusters, 10,426 um2, 54.33%. picb
       keeps pic's outline.
     - picb's floorplan stage with the spares counted
       (spares_floorplan.txt), the floorplan check and sign-off's die-area
       goal in run 23.
   * - S2
     - Held layers lost to the router: the ECO touches at least 17 start
       nets, and pic6 ECO 1's way of releasing and rerouting nets extended a
       held net on Metal4 and marked a clock segment tapered.
     - high
     - The ECO routes its branches in a scratch session from picb's DEF with
       every start wire held, on Metal2 and Metal3 with Via1 onto the pins,
       and splices them in. A lost pin is cut at its Via1 and Metal1, with
       the Metal2 of its access that then leads nowhere. No start net is
       released or rerouted.
     - Sign-off's frozen check with every layer from Via3 up held, and the
       layer-by-layer comparison of picb's and picb_eco1's GDS, in run 24.
   * - S3
     - Shared tie nets cannot be cut locally: a used input that carries the
       tie on to others leaves them undriven if cut, or shorts the tie to the
       new signal if kept.
     - medium
     - The flow draws the tie wiring itself, a Metal2 trunk and one Via1 and
       stub a pin, held through routing, so every input is a leaf.
     - checks/spares.py on picb's final DEF and its fault tests (run 23),
       and on picb_eco1's with the used spares (run 24); a trial take of one
       spare of each of the 12 types on run 23's layout, every input cut from
       its tie and routed, through the router's rule check of the spliced
       layout with no violation (runs/23-spare-trial.txt), and the same
       check of the ECO's layout (run 24).
   * - S4
     - Spares placed after global placement are neither counted in the
       starting utilization nor on the chains, and splicing them in later
       makes the chains uneven.
     - medium
     - The clusters are created before the floorplan sums the area, and
       placed and locked before the first global placement, so the spare
       flops are on even chains when they are stitched.
     - The floorplan check on picb's placed database, the floorplan figures
       with and without spares and the scan-shift check through 7 chains of
       1,322 or 1,323 and one of 135 (run 23).
   * - B1
     - picb's first tie trunks ran 0.55 um inside the rows, to keep off the
       straps' via stacks on the rails, and covered pins of the spare gates:
       a trial of the ECO stage could not reach the AND2's A input in any
       cluster, since its Metal2 access overlapped the trunk.
     - high
     - The trunks run over the rails, where they cover no pin, and each
       cluster stands between two straps. The mix was split into three kinds
       to fit there.
     - The ECO stage of run 24, whose branches reach every pin they need
       with no router violation.
   * - C1
     - Preloaded code words lost: a block starts with the lane's load and its
       first two code words return in the next cycles, while neither load
       nor advance is high. Words on the lane's stage clock would keep the
       previous block's words (or X after reset) while their valid bits,
       on the free-running clock, rise, and every residual would be wrong.
     - high
     - The window's word registers sit behind a gate of their own that opens
       on a load, a shift or a return (``load | shift | accept``).
     - The locked bench's twelve runs on picc's RTL and both netlists
       (sign-off, run 28); the window's proof against picb ECO 1's module
       (equiv-variants) and its fault run; the gate monitor's count for
       each word gate.
   * - C2
     - Pipeline drain cut: gates open only while advance is high lose the
       lanes' last three replicas, the combiner's last eight samples and the
       last residual words, and valid bits behind the same gates would stop
       the canceller. A bound of 1,024 plus the load fails a correct lane.
     - high
     - Each stage is enabled on the valid of the sample it takes (lane on
       advance and its delays of 1 to 3, combiner on 4 to 8, canceller on
       its own valids); valid bits and control state stay on the
       free-running tree; the monitor's counts are derived per gate.
     - The locked bench (block interval and residual checks in every run),
       the latency check (10 cycles), and the gate monitor with its fault
       test (one stage gate's enable tied high), run 28.
   * - C3
     - ECO 1 against the proofs and the bench: a variant of pic_estimate_in
       written from rtl/ loses the saturation, one carrying it fails a proof
       against pic's module, and the locked bench has no dropped run.
     - high
     - picc builds on picb ECO 1's patched copy (RTL, model, bench, cases),
       proves its variants against that copy's modules with that copy's file
       list, and runs picb_eco1's bench list with the dropped run.
     - equiv-variants in make signoff; the dropped run on picc's RTL and
       both netlists in sign-off's bench (run 28).
   * - C4
     - Area band: picb enters the floorplan at 735,937 um2, 4,004 um2 below
       the band's top and 19,823 um2 above its bottom, and neither a larger
       nor a smaller outline is allowed.
     - medium
     - The net change was budgeted from picb's synthesis before the RTL
       changed (run 27, about +2,400 um2 at most); picc keeps pic's outline
       and pins with no fallback.
     - picc's first synthesis (+1,282 um2) and the floorplan check with the
       spares counted: 738,475 um2 in run 28, +2,538 um2 on picb, starting
       utilization 54.44%.
   * - C5
     - Levers that save nothing: larger clusters break the fanout limit of 8
       on clocks, memory enables are already reads and writes, operand
       isolation saves nothing that is counted, correlator gates close for
       about 2% of their cycles, and the target is 7.4 mW below picb.
     - high
     - Memory enables and operand isolation are left out; the tree keeps
       8-sink clusters and takes smaller buffers and fewer levels; the 7.4
       mW were budgeted per lever from picb's per-instance power before the
       RTL changed.
     - Power by group and unit for picb (run 27) and picc (run 28), and the
       clock-tree figures beside picb's (run 28).
   * - C6
     - picc's floorplan and clock tree, checked by us before its layout was
       signed off: the gated subtrees are balanced against the free ones
       only coarsely, so skew, hold at the gated stages and the macro clock
       leads could move; a gate's enable must settle before its latch
       closes.
     - medium
     - The floorplan is picb's with the same spares; the tree's settings are
       in flow/picc.tcl; every enable is a register output or a small
       function of register outputs, timed by sign-off as a clock-gating
       check.
     - The floorplan check (738,475 um2, 54.44%), the clock-tree check
       (skew 0.191 ns slow, 0.110 ns fast; macro leads 0.564 to 0.795 ns),
       sign-off's timing at every corner and mode, and the gate enables'
       setup (+2.674 ns) and hold (+0.143 ns) from runs/power/gate_checks.tcl
       (run 28).
   * - W1
     - Staging loads through row T: with both estimate stagings in the north
       band and the lanes in the middle band, each lane load (about 150 bits
       a lane, 608 strong and 432 weak nets at four lanes) and the sample
       write and result word would cross row T, whose channels leave about
       236 um, or about 980 Metal2 and Metal4 tracks, between macros that
       block Metal1 to Metal4.
     - high
     - Each staging stays beside the lanes that it loads (strong with the
       replica lanes, weak with the correlator lanes and sequencer, both in
       the middle band). Only the estimate beat crosses, between the link
       queue in the north band and the stagings, with the sample write, the
       result word and handshakes; the register port and bank sit in the
       middle band beside the west pins. The channels (64.80, 86.40 and
       65.52 um) are sized from that list, about 240 nets against about 620
       usable tracks (doc/plan.rst, Derivative picw).
     - The crossing count of runs/picw/crossings.py and the place-stage
       congestion map and picture in picw's run record (run 31); the
       floorplan check.
   * - W2
     - picw's floorplan, checked by us: the north band at equal density
       would be 2 um tall, leaving the 156 link pins no room for their
       registers; a check that knows only pic's portrait rows and pin edges
       cannot hold the landscape outline; spare sites set by picb's grid
       leave the channels and the north-east corner far from a spare.
     - medium
     - The north band takes a floor of 12 rows; the floorplan check takes
       the slot's aspect, rows, core edges and the pin-order file from
       flow/picw.tcl and fails on a pin out of order or a macro off its
       edge; the spare grid's offsets are set on the first placement's cell
       positions and the control sites at its unit centres.
     - The floorplan check and its failing run on a swapped pin and a moved
       macro edge, the band densities and the spare check's distances
       (run 31).
   * - V1
     - Capture timed twice, the second time weaker: an own flat test-mode
       run reporting the block's setup, hold, recovery and removal as
       capture's would time sign-off's shift-mode paths again without the 5%
       derates, so a memory input missing hold by 0.1 ns under the derates
       would read +0.1 to +0.25 ns and pass.
     - high
     - No own internal timing. The plan says that shift mode covers
       capture's register checks and why: sg13g2_sdfrbpq_1's D, SCD and
       RESET_B checks carry no condition on SCE, and shift.sdc holds
       test_mode at 1 with 10 ns reset budgets. The capture line left
       doc/weaknesses.rst only after the shift reports showed it.
     - Sign-off's shift-mode path tables of run 34 at the slow and fast
       corners: setup and hold at u_sample_in/data_q[0] D from smp_data[0],
       recovery at a RESET_B fed by rst_n and removal at the reset
       synchronizers (doc/plan.rst, Capture).
   * - V2
     - Input slew differs between the two timings: the views' checks are
       scalars from an ideal port, while a wrapper register driving the port
       gives a 0.04 to 0.17 ns transition, so the flat run shows 20 to 50 ps
       less setup, a tolerance that passes right views is about 50 ps and a
       50 ps fault passes.
     - high
     - The wrapper drives the block's inputs straight, with no driver and no
       transition, and the outputs carry the mode's loads. The tolerance is
       10 ps, derived in doc/plan.rst; a real driver's cost is timed flat and
       given per port group in the integration notes.
     - check-views-layout on all eight configurations in run 34 (largest
       difference 6.5 ps, pic's scan_out[6]); its fault runs with
       scan_en's cfg_clk hold and smp_data[0]'s setup moved by 50 ps fail at
       those arcs alone.
   * - V3
     - Budgets cannot be written the same way for both timings: the hand-off
       SDC's -reference_pin names a register clock pin inside the block,
       which the Liberty cell lacks, and clocking the wrapper from the ports
       without a shift makes both timings agree on figures that are no
       budget margin.
     - medium
     - One wrapper SDC, read unchanged by both timings, gives the budgets as
       plain delays against the clock ports, shifted by the mean register
       arrival of each clock and corner from the clock-tree check.
     - check-views-layout's third flat pass, timed as sign-off times, gives
       every sign-off port figure of the func mode within the derates' share
       of its path (run 34); pic's least, scan_out[5] setup, is +2.511 ns at
       sign-off and +2.699 ns in the wrapper, share 0.267 ns. The view run
       reads the wrapper SDC with no unresolved pin.
   * - V4
     - Arcs that the writer does not make: it folds every check from one
       input to one clock edge into one setup and one hold arc, so no view
       holds recovery or removal, and with test_mode at 1 each reset reaches
       a synchronizer of the other domain, so a one-clock-per-pin check fails
       every right test view.
     - medium
     - The plan's table gives what the writer produces (the resets' setup
       and hold to both clocks). check-views takes each test-view port's
       clocks from a trace of pic.v with test_mode at 1.
     - check-views on all eight configurations' four views in run 34;
       rst_n related to clk and cfg_clk in pic_test_slow.lib; the
       wrong-clock fault and the new faults (scan_en's cfg_clk arcs removed,
       a synchronizer input moved) fail.
   * - V5
     - scan_en's cfg_clk checks are cut: with scan_en's delays on clk only,
       and hold cut between the clocks, scan_en's hold to chain 7's flops is
       timed nowhere, and a comparison of each port's worst slack hides a
       wrong cfg_clk arc.
     - medium
     - pic_test.sdc gives scan_en's and the resets' delays on both clocks;
       the comparison runs per port, per clock, setup and hold apart; the
       integration notes give the capture protocol (one clock domain per
       capture pulse).
     - check-views-layout's fault run with scan_en's cfg_clk hold arc moved
       by 50 ps fails (run 34); the flat run times scan_en's hold on cfg_clk
       (+0.597 ns at pic's slow corner); sdc-test fails on a test SDC that
       holds scan_en.

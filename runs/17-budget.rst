pic140: timing budget at 140 MHz
================================

Run 17 timed pic's RTL against the 140 MHz grade before any RTL change, at
commit b66cff8 (the pic140 configuration, with designs/pic140.json still
naming pic's files). Three timings were taken, all at the slow corner with
clk at 7.1429 ns and 0.2143 ns of setup uncertainty:

* pic's run 10 layout (build/layout/final.def), timed by
  ``signoff run --only timing`` with a configuration that differs from
  signoff/pic.toml only by the pic140 limits and PIC_CLK_PERIOD 7.1429
  (runs/budget/pic_run10_at140.toml);
* the synthesized netlists of pic's RTL for 115 MHz (build/synth/pic.v) and
  for 140 MHz (``make CONFIG=pic140 synth``), timed by
  runs/budget/synth_paths.tcl with ideal clocks and no wires;
* a trial layout of that 140 MHz netlist on pic's outline
  (``make CONFIG=pic140 eco``), timed by ``signoff run signoff/pic140.toml
  --only timing``.

runs/budget/classes.py sorts each table's endpoints into classes and gives
runs/17-budget-classes.txt. runs/budget/sram_lib.py reads the SRAM figures
from the kit's Liberty views into runs/17-sram-liberty.txt. doc/plan.rst
(Speed grade pic140) turns both into the plan.

Results
-------

pic's layout at 140 MHz misses by 0.475 ns (105 of 19,636 endpoints, TNS
-12.68 ns), as the 1.506 ns that the grade takes from every slack predicts
(+1.031 - 1.506). The failing classes are the NCO phase loops (88 endpoints,
-0.475 ns on gen_corr[1]'s carrier NCO), the accumulators (8, -0.258 ns), the
combiner's weight product (4, -0.168 ns) and the code NCO's load-time
difference from the sequencer (5, -0.143 ns). SRAM reads keep +0.193 ns with
pic's macro clock lead, and ports and crossing keep more than 1 ns.

Synthesis for 140 MHz builds the NCO sums for speed (``32 bits, sum of 2
rows, for speed`` against ``small`` at 115 MHz), which lifts the NCO loops
from +0.500 to +1.395 ns and the accumulators from +0.942 to +1.728 ns on the
netlists without wires. It costs 5,934 um2 of cells (731,445 against 725,511
um2). The trial layout of that netlist met 140 MHz at sign-off's timing, by
+0.031 ns on gen_corr[2]'s code NCO, with hold at +0.074 ns (fast corner) and
the cells at 54.15% of pic's core.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - Class, worst setup slack
     - run 10 layout at 140 MHz
     - trial layout, pic's RTL
   * - NCO phase loops
     - -0.475 ns (88 failing)
     - +0.031 ns
   * - Accumulate-and-dump
     - -0.258 ns (8)
     - +0.548 ns
   * - SRAM read data
     - +0.193 ns
     - +0.241 ns
   * - Pipelined arithmetic
     - -0.168 ns (4)
     - +0.409 ns
   * - Control and sequencing
     - -0.143 ns (5)
     - +0.156 ns
   * - Link and test ports
     - +1.004 ns
     - +1.111 ns
   * - Handshake crossing
     - +2.160 ns
     - +2.565 ns

The locked files were copied into the project, and the lock check passed for
all four configurations (``signoff run signoff/NAME.toml --only lock``, each
with its own --out): ``0 of 139 locked files are missing or changed``, ``0
pending rows are not on the locked list``. The locked testbench passed all
twelve runs on pic's RTL at clk 7.1429 ns (``--only design,bench``; the runs
applied 7.142 ns), with a block interval of 4,213 cycles.

What was not run: the trial layout had no GDS, hand-off views or checks
other than timing and size, and is not a deliverable. The synthesized
netlists were timed without wires, which overstates their slack; only the
relative gain between the two syntheses is used.

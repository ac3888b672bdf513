Run 27: where picb's power goes, and the budget for picc
=========================================================

picc must draw at most 30.0 mW on the workload, 7.4 mW below picb's 37.4 mW
(run 23). Before any RTL change we broke picb's power down from sign-off's own
tables of run 23's final database: ``power/instances.tsv`` (power of every
instance at the typical corner) and ``activity/activity.tcl`` (the activity of
every pin in the workload run on the final netlist). The generators are
``runs/power/breakdown.py`` and ``runs/power/budget.py``; their output is in
``runs/power/picb/`` (``groups.tsv``, ``units.tsv``, ``gates.tsv``,
``budget.tsv``)::

    python3 runs/power/breakdown.py --signoff build/signoff/picb --netlist build/picb/layout/final.v --out runs/power/picb
    python3 runs/power/budget.py --signoff build/signoff/picb --netlist build/picb/layout/final.v --advance 0.178

By group
--------

The clock network is the tree buffers and the clock gates; the registers'
own clock-pin power is in the sequential group.

=================  ========
Group              mW
=================  ========
Clock network      13.865
Registers          19.304
Combinational      3.696
Macros             0.521
Leakage            0.014
Total              37.400
=================  ========

The tree has 58 buf_16, 333 buf_8 and 2,657 buf_4 (7.3 mW) above 9,390
registers and 743 clock gates. The registers draw 2.1 uW each on average,
almost all of it internal power at the clock pin, so a register that is
clocked without changing costs nearly as much as one that changes.

By unit
-------

Tree buffers and gates are charged to the units of the registers below them,
a buffer shared between units split by register count. "Free" registers sit
on the free-running tree, "gated" ones behind a gate.

=====================  ======  =======  ======  =====  ==========  ===========
Unit                   Clock   Regs     Logic   Total  Free regs   Gated regs
=====================  ======  =======  ======  =====  ==========  ===========
Correlator lane 0..2   1.31-   2.70-    0.87-   4.89-  9 each      892 each
                       1.46    2.75     0.89    5.05
Estimate receiver      2.953   1.365    0.005   4.323  275         2,626
Combiner               0.686   1.461    0.146   2.293  306         0
Canceller              0.550   1.225    0.038   1.813  243         24
Replica lane 0..3      0.51-   0.59     0.08-   1.20-  9 each      419 each
                       0.56             0.11    1.25
Result path            0.456   0.507    0.002   0.965  16          162
Code readers (2)       0.75    1.10     0.00    1.84   232         128
Sample receiver        0.313   0.538    0.001   0.853  125         8
Correlator sequencer   0.283   0.483    0.059   0.825  61          58
Spare flops            0.315   0.342    0       0.657  68          0
Register bank, port    0.44    0.56     0.00    1.00   188         115
Buffer macros (4)      0.30    0.59     0.02    1.42   128         0
                                                (+0.51 macro)
Code memories (2)      0.32    0.50     0.00    0.82   128         0
Block controller       0.134   0.137    0       0.271  12          68
Top-level logic        0       0        0.377   0.377  0           0
=====================  ======  =======  ======  =====  ==========  ===========

Open fraction of the existing gates on the workload (a gate's output toggles
against the clock's): the replica lanes' gates (``active | load``) 0.766,
the correlator lanes' 0.744, their inferred gates 0.000 to 0.766. The
estimate receiver's 329 inferred gates open 0.000 to 0.003 of the cycles, yet
its tree draws 2.95 mW, because those gates are leaves of the free-running
tree and their clock pins take every edge. The canceller's three gates open
at most 0.089, the result path's up to 1.000 (its output register), the
register bank's 0.009 to 0.013. ``gates.tsv`` lists every gate with its unit,
registers, open fraction, own power and subtree power.

The workload cancels 8 blocks of 1,024 samples in a run of 46,123 cycles, so
the lanes advance in 0.178 of the cycles. The replica lanes are enabled from
the first load to the end (0.766), so their stages are clocked four times
as often as a sample passes.

Levers and budget
-----------------

Each register is charged its own power and its share of every tree buffer
above it. A lever moves a set of registers, or of inferred gates, from its
measured clock fraction to a planned one, and its dynamic charge scales with
the fraction.

=========================================================  =====  =========
Lever                                                      Items  Saving mW
=========================================================  =====  =========
1. Replica lanes: NCO phases and stages 1 to 4 on advance   732    2.17
1. Replica lanes: code window words on return and shift     532    0.11
1. Combiner: stages 1 to 5 on advance delayed 4 to 8        306    1.77
1. Canceller: select, subtract, saturate, pack stages       118    0.68
1. Canceller: residual buffers' address and data flops       82    0.54
2. Estimate receiver: band data registers behind gates      128    0.97
3. Estimate receiver: one gate above the staging gates      292    1.89
3. Estimate receiver: one gate above the queue's gates       32    0.19
4. Tree for power: smaller leaf buffers, fewer levels        --    about 1.0
Sum                                                                about 9.3
=========================================================  =====  =========

Levers 1 to 3 come to 8.3 mW from the tables, and lever 4 is an estimate
from the 7.3 mW of the buf_4 level, to be measured on the tree study. The
sum, about 9.3 mW, covers the 7.4 mW with 1.9 mW to spare, which leaves a
projected 28.1 mW. The new gates themselves (about 38, at 1 to 2 uW while
clocked) and the valid flops that delay advance are counted at nothing here;
they are a few tens of microwatts.

Correlator lanes (15 mW together) are left as they are: they run in 97% of a
block, so sample gating would close them for about 2% of their cycles. Memory
enables are already registered reads and writes, and operand isolation saves
nothing that sign-off counts, since idle operands are held and glitches are
not counted.

Area
----

picb enters the floorplan at 735,937 um2, 54.33% of the core; the band
allows picc between 716,114 and 739,941 um2. The levers add about 38 gates
(30.8 um2 each) and about 20 valid flops (50 um2, 63.5 um2 once scan is
in), and take away the replica lanes' one gate each, so the budget is about
+2,400 um2 at most, inside the band's top of +4,004 um2.

Not run: no layout of picc is part of this record. The budget's lever 4 is an
estimate only.

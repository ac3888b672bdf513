First whole sign-off
====================

The four-lane block was built from a clean build folder with ``make all`` at
commit 1f86007 and signed off with ``signoff run signoff/pic.toml`` (about 25
minutes, most of it DRC). 27 checks passed and three failed::

    FAIL  crossings    1 of 2 items passed, 68 s
            fail unlisted/func: 751 crossings with no [[crossing]] entry
    FAIL  drc          3 of 4 items passed, 1349 s
            fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one
            line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
            at (545.28, 149.11) in pic
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pic

Timing, electrical rules, clocks, equivalence, the RTL comparison, gate-level
simulation, power, IR drop, routing, antennas and LVS passed. Sign-off gave
+1.561 ns of setup slack and +0.090 ns of hold slack over both modes and all
three corners, 36.4 mW on the workload and a cell area of 972,480 um2.

Crossings. Nothing was wrong in the netlist. The configuration listed no
[[crossing]] entry yet, so every path of the register handshake counted as
unlisted. The entries now name the two request and acknowledge
synchronizers, the two cross-domain reset levels (each domain's synchronized
reset, taken into the other domain through a pic_sync) and the held address,
write data and read data that those synchronizers qualify.

DRC. The marker lay on the top edge of u_raw0. A tie-high wire to the macro's
A_BM[0] pin ran on Metal1 at y = 149.20 to 149.36 um, 0.18 um above the macro
boundary at 149.02 um, where the macro's own Metal1 (its column control cells)
reaches the edge. The macro's LEF leaves that strip open, so the router saw no
rule. The floorplan now puts a Metal1 obstruction 0.5 um beyond every macro's
outline. After the change no Metal1 shape of the block lies within 0.3 um of a
macro (checked on the new GDS with KLayout), and routed timing is unchanged
(+1.193 ns setup, +0.100 ns hold in the flow's own report).

Record. runs/signoff.csv did not exist, so the next whole run records it.

The project's own checks ran on the same layout (``make checks``): the
four-state reset simulation, the raw-to-residual latency (10 cycles), the scan
shift through all eight chains, the 32 single-cycle loops and the TopMetal2
check passed. The clock-tree check failed to read the hand-off SPEF, whose net
names follow the netlist rather than the DEF, and now extracts the DEF itself.

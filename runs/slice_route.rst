.. ======================================================================
.. slice_route.rst
.. First clock tree and routing attempts of the slice
.. ======================================================================

============================================
Run record: the slice's tree and its routing
============================================

1 Runs
======

The slice was taken through ``flow/cts.tcl`` and into ``flow/route.tcl``
five times. Run 1 used the pins and placement of the placed slice of commit
b5d80a8 with the placement density lowered from 0.70 to 0.55. Runs 2 and 3
used the RTL of commit 6c5f689 with the pin and blockage changes below. Runs
4 and 5 (commits 90aa5fb and 9fd5b1a) stand the memory columns on the
south edge, and run 5 changes the repairs at global route. Run 5 is the first
that reached detailed routing. Runs 4 and 5 share a placement of 45,819
cells at 52% utilization with a WNS of -1.5 ps (TNS -3.6 ps) at SS with
ideal clocks.

2 Clock tree
============

The tree is OpenROAD's, from the clk pin. The clock-gate enables missed
setup by 199 ps at first, because every gate is clocked about 140 ps ahead of
the mean while its enable comes from a 450 ps input. The gates became ICGx2
in SLVT and their enable cones were taken off the placement buffer trees.
Hooking the SRAM clock pins straight onto a branch net gave 98 ps of slew,
so each has a buffer of its own, two levels above its nearest flops' leaf.
Hold buffers fell from 8,804 to 2,521 once the SRAMs were clocked early and
the HB delay cells were allowed for hold.

The following table gives the tree at each run, with placement parasitics.

===== ================ ========= ========= ============ ====== ============ =====
Run   Setup WNS, TNS   Hold (FF) Insertion Spread SS/FF Slew   Hold buffers SLVT
===== ================ ========= ========= ============ ====== ============ =====
1     +2.5 ps, 0       +4.0 ps   227.6 ps  51.9/38.2 ps 34.7   3.4% of area 3.4%
2     -4.2 ps, -4 ps   +4.0 ps   225 ps    37.8/31.8 ps 33.4   3.6%         3.7%
3     -20.8, -454 ps   +4.0 ps   226 ps    36.1/29.3 ps 33.6   3.3%         4.3%
4, 5  -6.8, -49 ps     +4.0 ps   222 ps    28.9/21.9 ps 33.4   3.1%         3.5%
===== ================ ========= ========= ============ ====== ============ =====

3 Global route
==============

Run 1 overflowed by about 21,000 (M2 8.0k, M3 5.4k, M4 5.5k, M5 1.9k), and
15,752 after 20 extra iterations, and its one detailed route had 31,419
violations at 30% of the first pass when it was stopped. The congestion map
showed two spots: x 30 to 60, y 110 to 160 um, where ``place_pins`` had
packed the 1,038 slot pins at one track into x 30 to 58 (about 37 pins per
um) partly over the retry column, and the merge pins packed into x 98 to
125 um. Each fix below was judged at global route.

===================================================== =========== ===============
Change                                                Measured on Overflow
===================================================== =========== ===============
Run 1, pins as placed by ``place_pins``               tree        15,752
Slot and merge pins spaced evenly in bit order        placement   3,095
Slot pins east of the retry column, 30% blockage      placement   28
  above it (run 2)                                    tree        574
40% blockages at each column's inner corner (run 3)   tree        181
Columns on the south edge, RDI pins between them      tree        0
(runs 4, 5)
===================================================== =========== ===============

The remaining overflow of run 3 lies at the retry column's corner (41), the
landing column's corner (78) and under the slot pins (about 40). A map of
run 3's first global route, demand against derated capacity in 4 um squares,
showed why. The strip north of the columns, between y = 116 and 160 um, was
full on every layer from x = 36 to 120 um, while the strip under the columns
(y below 20 um) was used to between 20% and 50%. The macros block M1 to M4,
so no horizontal wire crosses a column, and every slot, merge and replay wire
has to reach its pin through the northern strip. Standing both columns on the
south edge (y = 2.16 um) makes that strip 60 um deep instead of 43 um, and
the RDI pins, which had spread under the columns, now lie between them.

4 Timing at global route
========================

The following table gives setup at SS and hold at FF through the route
stage.

=============================== ================== ================= =================== ===================
Point in the route stage        Run 2              Run 3             Run 4               Run 5
=============================== ================== ================= =================== ===================
Before repair, setup WNS, TNS   -362 ps, -45.6 ns  -316 ps, -13.7 ns -93.4 ps, -19.5 ns  -93.4 ps, -19.5 ns
Before repair, hold             -22.8 ps           -39.9 ps          -20.9 ps            -20.9 ps
After design repair             -293 ps, -39.9 ns  -227 ps, -9.5 ns  -72.4 ps, -18.4 ns  -88.9 ps, -25.8 ns
After setup repair              -179 ps            stopped           -56.2 ps            -19.3 ps, -0.07 ns
After the last sizing pass                                           -288 ps             none
After incremental global route                                       -290 ps             -185 ps, -9.9 ns
=============================== ================== ================= =================== ===================

In run 3 the worst paths ended at ``merge_data`` registers. A one-load net
from its multiplexer to ``merge_data[850]`` had an HPWL of 99.7 um and 340
um of guides, and carried 52 fF against 17.7 fF estimated at placement, so
the net's wire alone took 223 ps. Such detours went away with the columns on
the south edge.

Run 4 ended with a sizing pass after hold repair, which took setup from
-56 ps to -288 ps on global-route parasitics. Run 5 leaves that pass out,
repairs nets to 70% of the slew limit and gives setup repair 20 passes a
path, which reached -19.3 ps. The incremental global route after the repairs
then read -185 ps. The worst paths run from ``slot_select`` through the
stage-row enable tree, whose nets each reach ten stage-row bits spread over
the 67 um width of the slot pins (net ``_17137_``: 381 um of guides, mostly on
M2, and 200 ps of wire delay to its far load). The repair judged the nets it
made on placement estimates, and their routes came out longer and on M2.

Run 5 went to detailed routing from that global route, so that the last
misses could be repaired by the ECO stage on extracted parasitics
(``flow/eco.tcl``). The first global route takes about 12 minutes on 8
threads and the repairs at global route about 20 minutes.

5 Detailed route
================

The detailed router did not converge on run 5. The following table gives
the violations after each pass (8 threads, 16 minutes for each of the first
three passes and 8 to 12 minutes for the later ones). The run was stopped in
its eleventh pass, when the violations were falling by about 5% a pass and
would have left some 4,000 after the twentieth.

==== ========== ==== ========== ==== ==========
Pass Violations Pass Violations Pass Violations
==== ========== ==== ========== ==== ==========
0    38,923     4    9,546      8    6,854
1    22,496     5    8,474      9    6,516
2    22,460     6    7,861
3    12,148     7    7,509
==== ========== ==== ========== ==== ==========

A repeat of the first two passes wrote the router's markers. Of the 22,496
violations after pass 1, 9,822 are end-of-line keep-outs, 5,033 shorts and
3,329 spacing violations, on M3 (7,482), M4 (5,966), M2 (5,943) and M5
(1,364). 17,000 of them lie between x = 32 and 72 um and north of y = 96 um,
10,484 in the 16 um under the north edge: that is, under the slot pins,
which stand 23 to the um (1,040 pins over 44.5 um on M3 and M5). The east
half and the receive path hold few. The global-route map agreed: with the
platform's derating of a quarter on M3 to M5, the same placement overflows
by 2,534, all of it in the slot region.

Run 6 spread the slot pins over x 5 to 79.5 um, over the retry column as
well, and dropped the 30% limit above that column. Global routing then
overflowed by 1,161 (M2 483, M4 471) and setup before repair fell to
-284.6 ps: the wires of the pins over the column have to turn east in the
strip, whose horizontal layers filled. The run was stopped at global route.

Run 7 kept run 5's pins and held the cells under the slot pins (x 36 to 80
um, north of the columns) to 40% during global placement. Global routing
had no overflow, and the slot region, which had read 90% to over 100% of its
derated tracks, read 60% to 80%; the landing column's inner corner became
the fullest place. The spread costs timing: placed WNS -96.5 ps (run 5:
-1.5 ps), -54.5 ps after the tree (run 5: -6.8 ps) and -89.8 ps at the
first global route (run 5: -93.4 ps). After the repairs and their
incremental route, setup reads -68.5 ps (TNS -36.7 ns) against run 5's
-185 ps (TNS -9.9 ns), hold +3.1 ps, with 3.95% of the cell area in hold
buffers and 6.2% of the cells SLVT, and global routing still has no
overflow. Run 7 went on to detailed routing as well, whose first pass left
26,799 violations against run 5's 38,923. Its later passes were not awaited
for this record.

6 Next
======

Route in detail only a placement whose slot region leaves the router room,
as in run 7, once its timing after the tree is back near run 5's; the pins
and stage rows of the slot bus are where to look. The ECO stage, the final
stage, the views and the sign-off command's full run of the slice have not
run yet, since no routed database exists.

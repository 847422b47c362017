.. ======================================================================
.. top_route.rst
.. First global routes of the top
.. ======================================================================

=====================================
Run record: the top's global route
=====================================

1 Runs
======

The top's clock database of the clock stage in ``runs/top_cts.rst`` (run
``topclk``, slice views of the tree stage of the earlier slice floorplan,
whose north pins are unchanged) was routed globally with a copy of
``flow/route.tcl`` set to signals on M2 to M7, clock on M6 and M7, and
adjustments of 0.35 on M2 and 0.25 above. No run reached detailed routing,
so the top has no routed database, GDS or sign-off run.

2 Router abort
==============

With 20 congestion iterations the global router stops in its second extra
iteration with ``GRT-0229 Vertical edge usage exceeds the maximum allowed``
at gcell (1203, 297), that is x = 685.7 um and y = 169.3 um, just above
slice 4, with a usage of 65535. Only two M4 wires cross that gcell in the
guides of a one-iteration run, so the figure is a 16-bit counter run below
zero during rip-up, not demand. The same database routes through its second
iteration once the non-default rule (double width and spacing) is taken off
the 17 ``clk_htree_*`` nets, which then still lie on M6 and M7 (2,218 um of
M6 and 823 um of M7 guides). The rule is needed only by the detailed
router, so it is to be taken off around each global route and put back
before detailed routing. That sequence has not been run through detailed
routing.

3 Congestion
============

The following table gives the overflow per layer.

============================== ========== ========= ========= ========= ========== =========
Run                            Iterations M2        M4        M6        Total      Setup SS
============================== ========== ========= ========= ========= ========== =========
Rule on                        1          896,208   1,030,966 1,066,046 3,093,125  -
Rule off for global routing    2          696,388   822,111   906,486   2,551,111  -284.7 ps
============================== ========== ========= ========= ========= ========== =========

Overall usage is only 29.5%. The demand is packed against the slices'
north edge: 42,000 of the top's 67,000 cells stand between y = 160 and
180 um, and only 1,200 to 3,200 in each 10 um band above 190 um. There the
horizontal demand is 96% to 133% of the derated capacity on M2, 133% to 141%
on M4 and 103% to 130% on M6, while above y = 195 um no horizontal layer is
more than a quarter used. The band is where the slot, merge and replay
buses reach the slices' pins, but the cells in it were not counted by
function. Over the slices the router counts M6 at half its
tracks, since the default M5-M6 via's M6 cap (0.054 um) against the 0.064 um
pitch is taken as a fat via next to the slices' M5 obstruction.

Earlier placement trials did not serve either. A density of 0.40 with the first band
held to 15% halved the cells in the band, but placed setup fell from -140
to -221 ps and a clock delay buffer landed in the monitor keep-out. A hard
blockage over the first 2.7 um above the slices failed legalization checks,
because the floorplan's tap cells stand there.

4 Density bands above the slices
================================

Soft partial blockages in bands above the slices' north edge (set up in the
floorplan and honoured by global placement alone) were tried on the
placement of run ``topearly``. Each placement was routed globally as placed,
with two congestion iterations.

The following table gives the cells per 10 um band above y = 160 um, placed
setup at SS with ideal clocks in ps, and the overflow (M for millions).

====== ======================== ======== ======== ======== ======== ======== ============ =========
Run    Density, band above      160-170  170-180  180-190  190+     Setup    Overflow     On M6
====== ======================== ======== ======== ======== ======== ======== ============ =========
base   none                     25,500   14,023   3,304    7,730    -120.9   2.52 M       905,000
c2     30% to 15 um, 45% to 30  16,755   11,911   6,006    16,671   -170.4   1.78 M       620,000
c3     45% to 15 um, 55% to 30  19,681   12,316   5,810    12,842   -162.4   unfinished
====== ======================== ======== ======== ======== ======== ======== ============ =========

Spreading alone took about 30% off the overflow and cost about 50 ps of
placed setup, mostly on the merge and replay paths from the slices' pins,
which have no register to spare. A band of 15% stopped in timing repair. The
horizontal layers are about half used over the whole die, so only a nearly
even spread over the strip would fit, and placement alone does not close the
gap. The derating on M3 to M7, M6 over the slices and the buffering of the
buses were not tried.

5 Next
======

Route the top globally with the H-tree rule off and judge the route's
settings (derating of M3 to M7, M6's capacity over the slices) together with
a band limit, before the top is routed in detail.

6 Global route of run top10 with the CUGR router
================================================

The clock database of run ``top10`` (section 6 of ``runs/top_cts.rst``,
views of slice run 10) was routed globally once, outside the flow, with
the router's CUGR engine (``global_route -use_cugr``, 8 threads), signals
on M2 to M7, clock on M4 to M7, the H-tree's non-default rule taken off,
no repair. Pin access took 221 s and global routing 11 minutes.

================================== =============================
Figure                             top10, CUGR
================================== =============================
Nets                               72,491
Nets with overflow, pattern route  58,625
Nets with overflow, maze route     66,676
Total wire overflow                1,033,846
Wirelength                         7,186,658 um
Worst resource                     -28.0, layer index 3, gcell (1526, 449)
Setup WNS at SS, global route RC   -2,928.6 ps
Hold WNS at FF, global route RC    -752.5 ps
================================== =============================

The router reported a global adjustment of 0% and no clock net with this
engine, so the layer derating of ``flow/route.tcl`` may not have applied;
that was not checked, nor was the worst gcell mapped to die coordinates.
Nine of ten nets overflow, so the
route gives no usable parasitics, and the slack figures above stand only
for the detours it took. As with FastRoute on the earlier views, the top's
cells and wires do not fit the 95 um strip as placed.

7 Next
======

The top needs its demand brought under the strip's capacity before any
router setting is judged: the slot, merge and replay buses' buffering and
the spread of the link logic over the whole strip (section 4), and a check
of the derating and of M6 over the slices with the CUGR engine.

8 Demand against the strip's capacity
=====================================

Two measurements, made outside the flow, place the limit.

**Nets across the strip.** On the placement of run ``top10``, vertical cut
lines every 20 um were counted for the nets whose pins lie on both sides.
Over the slices at the links' outer ends 2,430 to 2,520 nets cross each
line, over the slices next to the link centres 3,800 to 4,900 (peaks of
4,909 at x = 440 um and 4,961 at x = 940 um), and between the links, at
x = 640 to 720 um, only 40 to 75. Of these, at most 242 join fixed pins
directly; the rest run through the top's cells. Each slice's 1,024 slot
inputs and 1,024 merge outputs, with its 257 replay outputs, are carried to
the link's centre, so every line over a link is crossed by some 2,400 nets
before the top's own logic is counted.

The strip is 95 um high, which gives 2,436 tracks on M2, 1,979 on M4 and
1,484 on M6 across it, 5,899 in all, or about 4,000 after the global
router's derating of 39% on M2 and 26 to 30% above. M6 also runs over the
slices, where the router counts it at about half its tracks (section 3).

**Spread placement.** A copy of ``flow/place.tcl`` with a target density of
0.12 and routability-driven placement added to timing-driven placement
(4 threads, views of slice run 10) was routed globally with FastRoute, three
congestion iterations, signals on M2 to M7 and the adjustments of
``flow/route.tcl``. A second copy at a density of 0.25 diverged (wirelength
from 3.7 to 34 m after 3,200 iterations) and was stopped.

================================ ===================== =====================
Figure                           top10 (density 0.70)  spread (density 0.12)
================================ ===================== =====================
Cells after placement            51,863                57,917
Cells within 20 um of the slices 42,000                25,882
Placement setup WNS at SS        -109.2 ps             -1,500.2 ps
Global route overflow            2.55 M (FastRoute,    549,948
                                 earlier views);
                                 1.03 M (CUGR)
Overflow on M2 / M4 / M6         -                     145,514 / 205,882 /
                                                       194,112
Usage of M2 / M4 / M6            -                     63.9% / 61.4% / 44.4%
Usage of M3 / M5 / M7            -                     45.9% / 36.2% / 10.7%
Wirelength                       7.19 m (CUGR)         6.40 m
================================ ===================== =====================

Usage counts the derated resources of the whole die, the area over the
slices included, where only M6 and M7 are free. Spreading took the overflow
to about a fifth, but the horizontal layers then carry more than half of
all their resources on the die, and the placement lost 1.4 ns of setup on
the sideband and replay paths, whose cells it pulled apart. The vertical
layers are lightly used.

**Reading.** The horizontal capacity of the strip, not the placement, binds
the top as planned: about 2,400 to 4,900 nets must cross each line over a
link, against some 4,000 derated tracks in the strip and half of M6 over the
slices. No router setting or placement density reaches a route with no
overflow at this demand. The plan needs one of: a taller strip (the
outline's height against its ratio of about five to one), a receive merge chained
along the link's slices so that each slice's merge bus ends at its
neighbour and only one 1,024-bit bus reaches each centre from either side,
or narrower slot and merge buses with more beats a flit. Each changes the datasheet
(section 11, Floorplan, or sections 4 and 5, Transmit path and Receive path),
and none is made here.

9 Nets across the strip by kind
===============================

The count of section 8 was repeated on the placement of run ``top11``
(``runs/top_cts.rst`` section 7) with each slice pin at its own place in the
slice's abstract, rather than at the slice's centre, and each net sorted by
the first slice pin it joins: its port prefix (``slot``, ``merge``,
``replay``, ``ctl``, ``sts``, ``scan``), or ``top`` for a net that joins no
slice pin. A net of ``top`` may be a stage of a repeated slice bus, so the
sort does not tell the top's own logic from the buses' repeaters. The counts
were made outside the flow, with a script that is not kept in the
repository.

=========== ====== ====== ====== ====== ====== ======
Cut line    All    slot   merge  replay ctl,   top
(x, um)                                 sts
=========== ====== ====== ====== ====== ====== ======
100         1,354  904    0      92     100    222
380         3,936  765    245    2      24     2,865
420         3,925  413    60     11     91     3,310
620         986    0      855    0      0      110
1,020       3,937  440    285    5      7      3,186
1,180       2,484  975    46     1      43     1,411
=========== ====== ====== ====== ====== ====== ======

(The scan nets, 1 to 30 a line, make up the rest.) Near the link centres
(x = 380 to 420 um for link A, 1,020 um for link B) the nets that join a
slice pin directly are 300 to 1,100 a line, and the rest, some 2,900 to
3,300, join only the top's cells. At x = 620 um, over the east half of
slice 3, 855 merge nets cross: slice 3's merge pins east of the line, on
their way to link A's centre.
On the placement of run ``top12`` (the same netlist on the views of slice
run 12), the ``top`` nets across x = 380, 420 and 1,020 um were sorted by
their driver: 2,431, 2,586 and 2,871 are driven by buffers, 55 to 91 by
flops, 77 to 346 by inverters and 166 to 337 by other gates. The lines near
the centres are thus crossed mostly by buffered stages of long nets, the
repeaters of the slice buses or branches of their buffer trees, and little
by the link logic. Which of the two was not traced; it decides how many
nets a chained receive merge (section 8) would take off those lines.

One detailed-route pass (``detailed_route -droute_end_iter 1``, 6 threads)
was started outside the flow on the global route of the spread placement of
section 8, to learn whether a route with violations could reach a GDS. Pin
access and track assignment took about 7 minutes; the first routing pass had
written no progress report about 7 minutes later, when the run was stopped
to free its threads for the slice's ECO runs (the slice's passes report every
tenth of the die within a minute or two). The same probe was then run at 12
threads under a 45-minute limit: after 6 minutes of pin access and track
assignment, the first pass reported 10% of the die done with 177,654
violations after 7.5 minutes, 30% with 253,195 after 14.8, 50% with 347,401
after 24.6 and 60% with 453,381 after 35.3 (15.7 GB at most), and the limit
stopped it there. One pass over the whole die would thus take about an hour
at 12 threads and leave some 0.8 to 1 million violations; whether later
passes would reduce them was not measured.

10 Run top13: the top through detailed routing with violations
==============================================================

Run ``top13`` took the clock-stage database of run ``top12`` (views of slice
run 12) through the top's own route stage, ``flow/route_top.tcl`` of commit
9acee49 (``make top-final THREADS=12 ROUTE_ALLOW_DRC=1``): a global route
with three congestion passes and no repair on its parasitics, then the
detailed router with ``-droute_end_iter 1``, which runs its passes 0 and 1
(the stage's comment then said one pass; commit fcfc552 corrects the count).

Global route (FastRoute, 62 minutes, mostly one thread):

====== =========== ========= =========
Layer  Resource    Usage     Overflow
====== =========== ========= =========
M2     3,352,621   57.0%     309,319
M3     4,964,277   37.9%     35,955
M4     3,827,500   52.1%     193,424
M5     3,656,717   35.3%     14,906
M6     4,200,756   38.7%     164,413
M7     6,070,221   11.7%     11,091
Total  26,072,092  36.1%     729,108
====== =========== ========= =========

Wire length 5,626,155 um. Placed as in ``top12``, the strip overflows by
729,108 against 549,948 for the spread placement of section 8, on the same
layers (M2, M4 and M6 carry 91% of it).

Timing on global-route parasitics, with scan enable and mode free as the
stage leaves them: setup -5,146.9 ps at SS (``scan_in[29]`` through the
scan_mode gate ``_18931_``, an AND2x2 driving 285 fF, to
``u_slice_7/scan_in[1]`` with 15.6 ns of slew), hold -290.1 ps at FF (the
per-slice reset stage ``reset_slice_stage[4]``), clock slew 104.6 ps at the
flops. ``scan_en`` drove 9.6 pF without a buffer (limit 92.16 fF), and the
slews at the flops' SE pins were beyond any table. The cause is in the top's
clock stage: it kept the SDC's case analysis on ``scan_en`` and
``scan_mode`` through repair, and repair_design leaves a constant net
alone, so neither net nor the gates that scan_mode drives at the chain
ends ever got buffers; the
slice's clock stage frees both before its repair. Commit fcfc552 frees them
in the top's clock stage for repair_design, and holds ``scan_mode`` at 0
again for timing repair (section 11).

Detailed route, 12 threads: pin access and track assignment about
6 minutes; pass 0 took 1 hour 42 minutes and left 1,109,040 violations
(23.4 GB at most); pass 1 took 2 hours 11 minutes and ended with 1,273,763,
more than it started with, so the router's later passes do not converge on
this placement. The detailed route took 14,781 s in all. The finish stage,
GDS, sign-off, flat timing and IR drop of top13 had not run when the
session closed (the finish stage was started after it).

11 Run top14: the clock stage with the scan nets repaired
=========================================================

Run ``top14`` repeated the top's clock stage of commit fcfc552 on the
placement of ``top12``, beside the build at 3 threads (12 minutes), and its
global route with the route stage of commit 9acee49 at 2 threads
(67 minutes). A first variant, ``top14a``, freed ``scan_mode`` for timing
repair too: setup after repair read -1,118.5 ps at ``u_slice_7/scan_in[1]``,
on the chain-end paths that scan_mode gates, and it was not kept.

=============================== ================= =================
Figure                          top12 / top13     top14
=============================== ================= =================
Clock stage setup, after repair -57.4 ps          -57.4 ps
Clock stage TNS                 -0.42 ns          -0.43 ns
Clock stage hold, after repair  -48.2 ps          -47.4 ps
Insertion, skew (placement)     655.1, 113.6 ps   655.1, 113.6 ps
Cells at global route           55,412            56,291
Global route overflow           729,108           736,645
Setup WNS, global route, SS     -5,146.9 ps       -2,024.5 ps
Hold WNS, global route, FF      -290.1 ps         -350.7 ps
Capacitance misses              30 (scan_en       1 (_18954_,
                                9.6 pF)           111.7 fF)
Lines marked VIOLATED in the    11,676            5,513
stage's timing report
=============================== ================= =================

Figures at global route are taken with ``scan_en`` and ``scan_mode`` free,
as the route stage leaves them, so its worst setup paths are still the
chain-end paths into the slices' scan inputs at the functional clock
(``u_slice_7/scan_in[3]`` at -2,024.5 ps), which the functional mode holds
constant; the worst hold misses are scan-in pins of the top's own chains
(``u_link_a.u_sideband.propose_held[5]`` at -350.7 ps). The repair added
879 cells; one capacitance miss is left on global-route parasitics, the
scan_mode gate ``_18954_`` at 111.7 fF against 92.16 fF. The detailed route of
``top14`` was stopped when it had just begun, so that the session could
close; top13's own route was left running.

12 Run top15: the top to GDS with one detailed-route pass
=========================================================

Commit 4fc9d12 makes the top's route two stages, each with its own
database: global route (``flow/grt_top.tcl``, ``grt.odb``) and the capped
detailed route (``flow/route_top.tcl``), so that a detailed-route change no
longer repeats the hour of global route. Run ``top15`` is run top14's clock
stage (commit fcfc552, 3 threads) and global route (2 threads; the commands
of fcfc552's route stage, which ``grt_top.tcl`` keeps unchanged) taken on
by ``make top-final THREADS=12 ROUTE_ALLOW_DRC=1`` at commit 4fc9d12: the
two databases of top14 were put into the build with the hashes that the
stages of 4fc9d12 compute for them, so the build's stages stand as that
commit would make them.

Detailed route, one pass (``-droute_end_iter 0``), 12 threads: 8,137 s
(2 h 15 min), 20.6 GB at most. The router counts 1,106,058 violations at the
end of pass 0 (top13: 1,109,040), most of them shorts (M2 187,018, M4 83,564,
M5 68,812, M3 58,551) and end-of-line keep-outs (M5 195,509).
The stage's own report (``route_timing.rpt``) gives 71,660, the number of
entries in the router's DRC file, which is not the router's count; the
figure here is the router's. Wire length 5,426,983 um, 1,465,139 vias. The
finish stage (fill, extraction at SS and FF, timing, checks) took 42 min
(17.9 GB) and the GDS stage 2.5 min; the finish stage's antenna check found
no violation, and its power-grid check found each supply in one piece.

Timing on the extracted layout (``final_timing.rpt``, func mode, the
flow's report): setup -651.5 ps at SS (TNS -883.4 ns; ``u_slice_7`` control
and ``u_slice_0`` slot inputs), -239.8 ps at FF; hold -371.7 ps at FF
(scan-in pins of the top's own chains, ``u_link_a.u_sideband.propose_held[5]``,
and the per-slice reset stages). The top's own registers see 534 to 1,028 ps
of clock insertion at SS, 494 ps of spread, where the clock stage's
estimate on placement parasitics was 655.1 ps insertion at most: the clock
nets share the strip's shorts and detours. 56,291 cells, 8,559.5 um2,
SLVT 4.1%, hold buffers 2.3% of area. Layout picture:
``runs/d2d_adapter_route.png``; excerpts: ``runs/d2d_adapter_route.txt``.

The project's own checks on this layout:

- ``scripts/check_layout.tcl`` (both levels): every item passes except the
  slice's utilization (56.5% against 50 to 56%); channels 9.78 um, nothing
  in the keep-out on M1 to M7, no slice signal or supply wire above M5,
  top SLVT 4.1%, top hold buffers 2.3%, die SLVT 5.9% and die hold buffers
  4.8% of cell area.
- ``scripts/scan_shift.py --stage final``: SCAN SHIFT PASS on the final
  netlists, the slice's 4 chains alone and the top's 36 (32 through the
  slices, 4 of the top's own, 62,514 scan flops), shifted in Icarus at
  10 ns for 1,954 cycles with no error and no unknown.
- ``scripts/flat_timing.tcl`` on both levels' final netlists and SPEF
  (each slice instance with its own ``-path``): section 13.

13 Flat timing of run top15
===========================

``scripts/flat_timing.tcl`` (``sta``, one session for each mode and corner)
read both levels' final netlists of run top15 and slice run 12, the top's
SPEF and the slice's SPEF once for each ``u_slice_K`` with its own
``-path``; 26 drivers had no parasitics: the 24 unread sideband input bits
(section 14) and two wires without loads. Setup at SS, hold at FF. The
summaries and the start of each report are in ``runs/flat_timing/``.
The shift mode runs at 100 MHz, hence its setup figures.

=========================== ============ ============ ============ ============
Figure (ps)                 func SS      func FF      shift SS     shift FF
                            setup        hold         setup        hold
=========================== ============ ============ ============ ============
Worst slack                 -745.8       -371.7       +106.9       -329.5
Total negative slack        -5,471,363   -198,719     0            -34,646
Slot bus to the slices      -737.9       -36.7        no path      no path
Merge grant to the slices   -558.0       +211.9       no path      no path
Merge data from the slices  -542.2       -80.1        no path      no path
Replay data, slice 1 to A   +113.5       +145.1       no path      no path
Replay valid, slice 1 to A  +328.9       +28.2        +9,440.1     +28.2
Replay data, slice 5 to B   +342.2       +99.4        no path      no path
Replay valid, slice 5 to B  +422.9       +29.4        +9,534.1     +29.4
=========================== ============ ============ ============ ============

The worst setup path runs from ``u_link_b.u_restripe_ctrl.ack_hold``,
clocked 848.4 ps after the clk port, to ``u_slice_7/timeout[5]``, clocked
570.0 ps after it: 278 ps of the miss is clock skew between the top's
registers and the slices', and 235 ps and 281 ps are two wire stages along
the strip (``wire86720`` and the slice's input hold buffer), whose wires
detour round the overflow. The replay paths between slices 1 and 2 and
between 5 and 6 meet setup and hold in function mode. Worst hold in both
modes is on scan-in pins of the top's own chains and the per-slice reset
stages, the same as in the flow's report.

The slice's port budgets (inputs at 450 ps, outputs at 500 ps of the
888.9 ps cycle) are neither confirmed nor corrected by these figures: the
top's wires here are those of a route with 1.1 million violations and its
clock insertion has 494 ps of spread, so the top's side of each port path
is not yet a figure to set a budget by.

``scripts/flat_clock.tcl`` on the same netlists and SPEF at SS
(``runs/flat_timing/flat_clock.txt``) fails all four of its targets on this
layout: the H-tree's taps at the slices' clk pins arrive from 429.3 to
554.1 ps (124.8 ps of spread, target 15 ps), the registers of both levels
from 565.5 to 1,093.2 ps (insertion 1,093.2 ps, target 595 ps; skew
527.7 ps, target 100 ps), and the worst clock slew is 110.4 ps at a top
register (limit 60 ps). The clock stage's estimate on placement parasitics
was 655.1 ps and 113.6 ps, and the taps within 5.0 ps: the routed tree
shares the strip's shorts and detours, and the top's latest registers are
the per-slice reset stages (``reset_slice_n[7]`` at 1,093.2 ps).

14 Sign-off command on run top15
================================

The sign-off command (version 1.6d) ran on run top15's final database and
GDS in parts, each with its own output folder, since one run would not have
ended within the session: every group but the decks
(``--only function,logic,layout,timing,project``), then the decks
(``--only drc,lvs``), and, after the two configuration changes below,
``--only structure,crossings`` again. None of them is a full run, so none
is a sign-off verdict.

A first attempt stopped 17 checks with "a macro's lib has no entry for TT":
sign-off reads every block at the typical corner too, and the slice had
views at SS and FF only. The slice's typical view is now its own stage
(``views_tt``, commit 14940a0), which only the top's sign-off reads.

Results, as far as the runs went when the session closed:

- pass: lock, design, bench (15 of 15), coverage, size, equiv (with
  ``scan_en`` and ``scan_mode`` at 0), rtl, gatesim (24 of 24), mutants,
  grid (7 of 7), power (3 of 3; each slice counts with the 55.91 mW of its
  own run), and placement (4 of 4, in the first attempt, which needs no
  Liberty).
- not applicable: rebuilt (no view listed), frozen (nothing frozen),
  antenna (the kit has no antenna rules).
- structure failed on 28 constant outputs and 24 unread inputs, all sideband
  message bits: bits 23:20 and 15:8 are no field of a message (the
  adapter's specification, section 7) and are sent as 0, and the two
  opcodes sent leave bits 31:30 at 0. They are listed under ``[[allow]]``
  with that reason, and structure then passed (7 of 7).
- crossings failed on the reset into ``d2d_sync``, which had no
  ``[[crossing]]`` entry; with a reset entry for func mode it passed
  (3 of 3).
- drc: the deck cut the top's GDS into 708 windows and checked five at a
  time, about 2.3 minutes each, so the whole deck would take some 5.5 hours;
  the run was stopped at 18:57 to free memory (its controlling process held
  24.5 GB, and the machine had 1.8 GB left). Five windows had finished, with
  1,537 to 2,259 findings each (window 0: V5.M6.AUX.2 739, M5.S.2 182,
  V4.M5.AUX.2 169, V4.S.1-2-3 146), as the router's shorts lead one to
  expect. lvs had not started.
- ir: the VDD analysis had finished when the record was written, and its
  log (the check's own, not a verdict) reads 0.551 W in all, a worst drop
  of 163 mV of 0.70 V (23.2%) and an average drop of 33.7 mV, fed from the
  39 VDD points at the assumed bump sites, against the top's share of
  1.4%. The VSS analysis had not finished. The cause (the feed points, the
  top's grid above the slices, or the slices' grid below M6) has not been
  examined.
- Not yet finished when the record was written: the timing group
  (corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions), routing, macros, levels, goals, faults and record.

15 Split merge, taller strip and the congestion's place
=======================================================

The machine that held runs top15 and slice run 12 was replaced, so three
exploratory top runs were made beside the slice's rebuild, each in a build
folder of its own, on interim slice views: Liberty at SS and FF and the
abstract written from the slice's clock-tree database on placement
parasitics, in one session per corner. The three share those views, so
they compare with each other and not with the runs above.

- ``topz``: commit f4ae2c8, the baseline.
- ``topx``: the merge and replay ORs split at each link's centre (the two
  slices on either side combined first, the halves kept by synthesis), so
  that one merge bus and one replay bus a side reach the centre column.
  Commit 12d4353, with the keep in the RTL since commit 579e3fc.
- ``topy``: as ``topx``, with the die 290 um high instead of 257 um
  (4.7 to 1), which gives the strip 128 um in place of 95 um, with the
  keep-out and the H-tree root moved up by 33 um.

The first clock stage of ``topx`` stopped when a delay stage found no free
site within the H-tree script's search in the channel between slices 5 and
6. The search was widened (commit f4ae2c8), and the stage then ran.

The split gives 3,100 more cells at synthesis (27,392 against 24,297),
mostly AO22 and OR2 in place of AO222, AO21 and OR4. The following table
gives the nets across vertical cut lines on each placement (section 8's
count) near the link centres, where x = 340 um is link A's centre and
x = 1,020 um link B's.

============================== ======== ======== ========
Cut line (x, um)               topz     topx     topy
============================== ======== ======== ========
280                            2,864    2,541    2,532
340                            3,928    2,629    2,543
400                            3,913    2,651    2,625
460                            3,774    2,955    2,951
920                            3,340    3,801    3,792
940                            3,429    3,794    3,812
1,020                          3,936    2,771    2,676
1,100                          3,780    2,500    2,489
============================== ======== ======== ========

The split takes about 1,000 to 1,300 nets off the lines east of each centre,
as planned. West of link B's centre it adds some 400, because the FDI
receive registers of link B were placed 20 to 125 um west of the centre
(median x = 954 um in ``topx``), and link A's 70 to 135 um east of it
(median 455 um): the placer does not keep them in the centre column.

The following table gives the clock stage and the global route (three
congestion passes, no repair; the router's totals).

=============================== ============ ============ ============
Figure                          topz         topx         topy
=============================== ============ ============ ============
Placement setup WNS, SS         -123.5 ps    -162.7 ps    -147.0 ps
Insertion, skew (estimate)      736.8, 183.1 669.7, 116.4 690.9, 115.9
Overflow, M2                    540,137      272,846      324,928
Overflow, M4                    631,285      374,454      417,289
Overflow, M6                    699,761      578,928      421,398
Overflow, total                 1,951,428    1,355,250    1,194,598
Wire length                     5.27 m       5.05 m       4.89 m
Setup WNS at global route, SS   -1,526.4 ps  -1,574.9 ps  -1,605.7 ps
=============================== ============ ============ ============

The split lowers the router's total overflow by 31% against the baseline,
and by 39% with the taller strip, but neither comes near a route without
overflow. In ``topz`` 86% of the overflow lies in the strip between y = 140
and 190 um. The overflow of ``topx`` lies in two places. By the router's congestion
report, 46% of it is over the slices between y = 130 and 160 um (52% from
y = 100 um), where M6 is the only free horizontal layer, and 27% in the
10 um band at y = 190 um, at the H-tree's pair level. Along the die it peaks at x = 440 to
480 um and 880 to 960 um, where link A's and link B's FDI registers stand:
every FDI bit of a link runs from its pin, somewhere in the 300 um of the
link's FDI pins, to that one group of registers. The taller strip of
``topy`` moves most of the overflow into the strip (86% of it between
y = 140 and 190 um) and lowers it by 12%, at 21 ps more insertion delay.

The next trials follow from where the overflow lies: the FDI registers of
each link held to the centre column that the plan gives them, or spread
under their own pins, so that the FDI bits do not converge on one group of
registers, and the taller strip together with them. The split stays, since
it lowers the demand at every other line. These trials have not been run.

16 Run top16: the top on the views of slice run 13
==================================================

Run ``top16`` is ``make top-grt THREADS=6`` at commit d515054 (the split
merge and the grid of ``runs/top_ir.rst``) on the views of slice run 13, in
the build itself. It is the top that ``make`` now builds, up to global
route.

=============================== =================== ===================
Figure                          top15 (run 12's     top16 (run 13's
                                views, commit       views, commit
                                4fc9d12)            d515054)
=============================== =================== ===================
Placement setup WNS, SS         -170.2 ps (top12)   -154.5 ps
Insertion, skew (estimate)      655.1, 113.6 ps     623.3, 81.7 ps
Clock stage setup, hold         -57.4, -47.4 ps     -69.1, -73.1 ps
Overflow, M2                    309,319 (top13)     338,099
Overflow, M4                    193,424 (top13)     335,624
Overflow, M6                    164,413 (top13)     617,432
Overflow, total                 736,645             1,439,836
Setup WNS at global route, SS   -2,024.5 ps         -1,510.0 ps
Hold WNS at global route, FF    -350.7 ps           -311.8 ps
=============================== =================== ===================

The clock stage now meets the skew target on its estimate (81.7 ps) and
misses insertion by 28 ps. The global route overflows by nearly twice
top15's figure, most of the rise on M6, and its overflow lies where that
of ``topx`` lies: 45% over the slices between y = 130 and 160 um and 31% in
the band at y = 190 um. The same RTL gave 1.95 million in ``topz`` on
interim views and 0.74 million in top15 on run 12's views, so the
difference between this session's runs and top15 is not the split alone;
top15's global route ran at 2 threads on top14's clock stage, and the cause
of the difference was not found. The comparison of section 15, made on
equal views, stands, but a baseline on run 13's views was not run.

The global route of top13 took 62 minutes and that of top16 19 minutes
(``grt.log``: 00:19:08) with the same commands. The OpenROAD build on this
machine reports version 26Q2; the version on the machine of runs top13 to
top15 was not recorded, so a change of router between the two is possible
and not shown.

17 FDI registers in a fenced column
===================================

The plan (Floorplan section of the architecture) puts each link's FDI
transmit and receive registers in a column at the link's centre under its
FDI pins. In top16 the placer put link A's transmit registers
(``slot_data``) at a median x of 477 um (403 to 492) and its receive
registers (``fdi_a_pl_data``) at 456 um, against the centre at 340 um; link
B's stood at 883 and 955 um, against 1,020 um. A side run at 3 threads
repeated top16's placement with each link's 2,048 registers in an exclusive
region 23.6 um wide over the strip's height, centred at x = 340 and
1,020 um (a copy of ``flow/place.tcl``, outside the repository). The placer
counts the keep-out's blockage (908 um2) as taken area inside every region,
so a region sized for the registers alone stopped with GPL-0301
(utilization 215.8%), and the column was widened by that area.

The following table gives the nets across vertical cut lines (section 8's
count) on the two placements.

================ ======== ============
Cut line (x, um) top16    FDI column
================ ======== ============
320              2,534    2,830
340              2,666    3,733
360              2,608    4,860
400              2,660    4,756
440              2,730    4,544
460              2,957    3,936
900              3,196    3,941
940              3,821    4,703
980              3,197    4,729
1,020            2,780    4,036
================ ======== ============

The column adds 1,000 to 2,250 nets to the lines between the centre and
the place where the registers stood, because the gates that feed and
follow them (the merge's last OR, the transmit capture's select and the
slot bus buffers) stayed where the slices' pins and the link control draw
them. Setup at placement was -162.2 ps (top16: -154.5 ps). The run was
stopped after placement and the column is not kept. On top16's placement
the lines near link A's centre carry 2,600 to 2,700 nets, close to the
least that the slot bus (1,024 nets over every line between the outer
slices' pins), the merge (1,024) and the replay buses need, so the
registers' place is not what overflows the strip.

18 Run top17: the top to GDS on the views of slice run 13
=========================================================

Run ``top17`` is ``make top-final THREADS=12 ROUTE_ALLOW_DRC=1`` at commit
aad49a8 (flow and RTL of commit d515054), taking run top16's global route
through one detailed-route pass, the finish stage and the GDS.

The detailed route took 10,490 s (2 h 55 min, 20.4 GB at most) and ended
pass 0 with 2,001,886 violations by the router's count (top15: 1,106,058).
The following table gives the largest classes.

=============== ========= ========= ========= ========= ========= =========
Class           M2        M3        M4        M5        M6        M7
=============== ========= ========= ========= ========= ========= =========
Short           61,776    52,677    84,062    131,646   136,316   78,857
EOL keep-out    20,462    45,083    78,262    377,030   241,714   159,008
Metal spacing   5,154     14,108    9,213     15,800    34,208    4,577
=============== ========= ========= ========= ========= ========= =========

Cut spacing adds 28,719 on V3, 86,123 on V4, 83,715 on V5 and 75,988 on
V6. Wire length is 4,823,851 um with 2,047,222 vias. The finish stage's
extraction reads setup -728.7 ps at SS (``u_slice_0/slot_data[846]``) and
hold -298.3 ps at FF (the per-slice reset stage ``reset_slice_n[4]``); the
top's registers see 500.9 to 863.9 ps of clock insertion at SS, and the
worst clock slew is 179.0 ps. 54,414 cells, 8,255.4 um2, SLVT 2.96%, hold
buffers 2.48% of area.

The routed layout (``runs/d2d_adapter_route.png``, drawn by
``scripts/layout_picture.py`` without V7 to M9, whose straps cover the
die) shows where the routes lie: the signal wires fill the band from
about 60 um below the slices' north edge to some 40 um above it, and the
strip above y = 200 um carries little but the grid. The global route
shows the same. In top16's congestion report the horizontal overflow peaks
at y = 190 to 197 um, where gcells carry 42 to 65 routes against a
capacity of 21 or 22. The nets named there are two-pin nets 110 to 150 um
long between a buffer and an OR2 or AO22 of the merge, whose pins all lie
between y = 164 and 173 um.

The cells lie in the same band. On top16's placement, the 4 um rows from
y = 164 um hold 20,113 cells (15,317 of them buffers, 3,053 um2), and the
next 12 um another 20,753, while each 4 um row above y = 184 um holds 600
to 1,100 cells (40 to 110 um2). The buffers are those that repair adds
after global placement: they stand over the slices until legalization
moves them to the nearest free row, which is the first row of the strip.
The strip is thus crowded along its south edge and nearly empty above, and
its horizontal tracks are used in a band of some 40 um out of 92.

19 Checks on run top17
======================

``scripts/flat_timing.tcl`` read both levels' final netlists and SPEF of
run top17 and slice run 13, each ``u_slice_K`` with its own ``-path`` (four
sessions, 51 minutes at 4 threads). Setup at SS, hold at FF; the summaries
and the start of each report are in ``runs/flat_timing/``.

=========================== ============ ============ ============ ============
Figure (ps)                 func SS      func FF      shift SS     shift FF
                            setup        hold         setup        hold
=========================== ============ ============ ============ ============
Worst slack                 -860.9       -298.3       +226.7       -298.3
Total negative slack        -6,399,573   -229,421     0            -28,976
Slot bus to the slices      -802.1       +7.7         +8,566.3     +102.4
Merge grant to the slices   -516.4       +235.2       +8,641.5     +235.2
Merge data from the slices  -192.0       -178.7       no path      no path
Replay data, slice 1 to A   +176.0       +104.6       no path      no path
Replay valid, slice 1 to A  +369.0       +7.2         +9,480.2     +7.2
Replay data, slice 5 to B   +424.7       +30.4        no path      no path
Replay valid, slice 5 to B  +298.3       +91.3        +9,409.5     +91.3
=========================== ============ ============ ============ ============

The worst setup endpoint is ``u_slice_4/rx_exp_seq[7]`` and the worst hold
endpoint the per-slice reset stage ``reset_slice_n[4]``, as in the flow's
report. The replay paths between slices 1 and 2 and between 5 and 6 meet
setup and hold in both modes. The slice's port budgets are still neither
confirmed nor corrected, for the reason of section 13.

``scripts/flat_clock.tcl`` at SS (``runs/flat_timing/flat_clock.txt``)
fails its four targets: the taps at the slices' clk pins arrive from 303.8
to 437.7 ps (133.9 ps of spread, target 15 ps), the registers of both levels
from 494.4 to 922.2 ps (insertion 922.2 ps, target 595 ps; skew 427.8 ps,
target 100 ps), and the worst clock slew is 179.0 ps at a top register.

``scripts/check_layout.tcl`` passes every item at both levels but the
slice's utilization (56.5% against 50 to 56%): channels 9.78 um, nothing in
the keep-out on M1 to M7, no slice wire or abstract shape above M5, top
SLVT 3.0%, top hold buffers 2.5%, die SLVT 5.8%, die hold buffers 4.9% of
cell area. ``scripts/scan_shift.py --stage final`` passes on the final
netlists: the slice's 4 chains alone and the top's 36 chains with their
62,514 scan flops.

The sign-off command (version 1.6d) ran on run top17 in parts, each with
its own output folder, since a whole run with the decks would not end
within the session: ``--only lock,design,bench,coverage,mutants,size``
before the GDS was written, then every check but drc and lvs. Neither is a
full run, so neither is a verdict. lock is not applicable in the build's
clone, which has no locked copy beside it; ``signoff lock`` in the project
passes. The results, as far as the second part went when this record was
written:

- pass: design, bench (15 of 15), coverage, mutants, size, equiv, structure,
  gatesim (24 of 24), rtl and crossings.
- not applicable: frozen and rebuilt (nothing listed), antenna (the kit has
  no antenna rules).
- not run: drc and lvs. The rest had not finished.

20 Spreading the strip's cells and routes
=========================================

Section 18 places the top's cells and routes in a band along the slices'
north edge. The following trials, each a side run on top16's placement
inputs, tried to spread them over the strip, and were judged at placement
or global route.

- Routability-driven placement (``-routability_driven`` beside
  ``-timing_driven``, density 0.70, 3 threads): wire length rose from 3.5 m
  to 31 m during the routability passes, which ended "could not reach
  target", and the run was stopped.
- A partial blockage (35%) over the 46 um of strip above the slices during
  global placement: setup at placement -153.9 ps (top16: -154.5 ps), and
  the first 4 um row's cell area fell from 3,053 to 2,531 um2, since the
  repair buffers still land there in legalization. The clock stage then
  stopped when a balancing delay stage over slice 5 found no free site
  within the H-tree script's search, so no global route was made.
- The same blockage with repair's 7,580 buffers placed again by an
  incremental global placement: the placer moved every cell, not only
  those, and spread the strip evenly (180 to 525 um2 in each 4 um row), but
  wire length rose from 3.39 m to 5.02 m, setup at placement fell to
  -1,959.7 ps, and the nets across the lines over each link went from
  2,500 to 3,800 in top16 to 3,000 to 4,000.
- Every buffer within 12 um of the slices' north edge or over a slice
  (21,042) moved straight up to a y spread evenly over the strip before
  legalization: the first 4 um row's cell area fell from 3,053 to 898 um2
  and each row above y = 184 um holds 180 to 330 um2, but setup at
  placement fell to -701.2 ps, and the clock stage stopped on 6 buffers
  that legalization left in the keep-out or on a slice, so no global route
  was made.
- top16's global route with 12 congestion passes in place of 3: not ended
  when this record was written (pass 12 after 3 h 30 min at one thread).

None is kept. The band forms where repair's buffers are legalized.
Spreading them over the strip empties the band, at 550 ps of placed setup,
so the next trial is to place each of those buffers on its own net's path
through the strip, with the keep-out held clear, and to judge it at global
route.

21 Sign-off command on run top17: full run and the checks it left
=================================================================

A full run of the sign-off command on run top17 (``signoff run
signoff/d2d_adapter.toml -j 10 --record``, version 1.6d) started at 07:22
and was stopped at 09:18 by the kernel's out-of-memory handler, which took
its controlling process at 48.7 GB of memory (the machine has 47 GB and no
swap; a slice side run beside it held about 3 GB). The process held
27.8 GB while the deck's windows were being cut, and it was stopped in the
minute that the deck's last window ended. It wrote no verdict and no
record. What it had reported by then:

- pass: lock, size, design (14 of 14), equiv (6 of 6, with ``scan_en`` and
  ``scan_mode`` at 0), structure (7 of 7), bench (15 of 15), coverage,
  gatesim (24 of 24), rtl, placement (4 of 4), mutants, crossings (3 of 3),
  parasitics (3 of 3) and corners (11 of 11).
- not applicable: frozen, rebuilt and antenna.
- fail, electrical (0 of 13 items): at SS in both modes 7,066 pins over
  the 320 ps slew limit (worst ``place65710/A`` 1.187 ns, ``scan_out[33]``
  1.181 ns), and 11 pins in func mode and 12 in scan shift over 92.16 fF
  (worst ``place65711/Y`` 193.5 fF); at FF 2,487 slew misses.
- fail, slack (13 of 30 items): func setup -728.7 ps at SS (6,626 of 23,150
  endpoints, ``slot_data[846]`` into ``u_slice_0``), output setup
  -218.7 ps (``fdi_b_pl_data[240]``), hold -222.3 ps at SS, -251.2 ps at
  TT and -298.3 ps at FF (``reset_sync_n`` into ``reset_slice_n[4]``, 2,532
  endpoints at FF), output hold -65.4 ps at FF (``rdi_b3_lp_data[160]``).
  These agree with the flow's extraction (section 18).
- drc: the deck had run on all 708 windows. Its window reports, read by the
  project and not judged by the check, hold 1,121,209 markers in 62 rules:
  V7.M8.AUX.2 475,836, V5.M6.AUX.2 195,317, V4.M5.AUX.2 121,579,
  V2.M3.AUX.2 55,146, M4.S.5 50,612, V6.M7.AUX.2 33,463, V4.S.1-2-3 31,920,
  V5.S.1-2-3 28,072, the rest fewer than 20,000 each. V7.M8.AUX.2 asks a
  V7 cut to be as wide as the M8 wire across it; the grid's M8 straps are
  2.0 um wide, so its M7 to M8 vias break the rule wherever they stand,
  whatever the router did. This is the grid of commit 645d6c0, and its
  cause was read from the deck's rule text, not from a marker's place.
- not reached: lvs, ir, grid, routing, macros, power, clocks, sdc,
  constrained, exceptions, levels, goals, faults and record.

The checks that were not reached then ran without drc (``--only
grid,ir,lvs,clocks,sdc,constrained,exceptions,routing,macros,power,levels,goals,faults``,
-j 8, from 10:37), which is no sign-off run either:

- pass: grid (7 of 7; every shape of VDD and VSS connected) and macros
  (7 of 7).
- not finished when this record was written (2 h 8 min into the run):
  routing, power, ir, lvs, the timing group's clocks, sdc, constrained and
  exceptions, levels, goals and faults. The run was stopped so that the
  session could close.

So the top still has no full sign-off run, the new grid's drop is still
unchecked, and lvs has not run. A full run of the command on a layout with
this many markers needs more memory than this machine has; the decks'
share shrinks only with a routed layout that is nearly clean.

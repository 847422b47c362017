.. ======================================================================
.. runs.rst
.. Table of implementation runs
.. ======================================================================

=========================================
Implementation runs
=========================================

Every run that decided something is listed below with the furthest stage it
reached. Slack is at the slow corner with 5% OCV and 27 ps setup uncertainty,
with ideal clocks before the clock tree. Hold, overflow and DRC are given once
the stage that measures them has run, and a dash means it has not.

=========== ===== ========= ======== ======== ========= ======== ===== =================
Run         Level Stage     WNS (ps) TNS (ns) Hold (ps) Overflow DRC   Area (um2)
=========== ===== ========= ======== ======== ========= ======== ===== =================
depth_trial slice synthesis -        -        -         -        -     11,900 (DEPTH 16)
trial_place slice placement -345.7   -413.6   -         -        -     12,516 (65%)
trial_place top   placement -925     -150.2   -         -        -     see record
outline     slice placement -3.9     -0.05    -         -        -     12,949 (51.8%)
rx_spacing  slice placement -3.1     -0.007   -         -        -     12,978 (51.9%)
slice_cts   slice clock     -20.8    -0.45    +4.0      -        -     7,560 (cells)
slice_route slice route     -227     -9.5     -39.9     181      -     see record
slice_run5  slice det. rt.  -185     -9.9     -0.9      0        6,516 7,800 (cells)
slice_run6  slice glob. rt. -284.6   -22.6    -19.4     1,161    -     see record
slice_run7  slice glob. rt. -89.8    -31.3    -32.8     0        -     see record
slice_run8  slice det. rt.  -154.4   -160.7   +6.0      0        1,472 7,875 (cells)
slice_run8  slice final     -168.1   -219.3   -35.4     -        5,418 7,913 (56.8%)
slice_run8b slice glob. rt. -443.7   -207.8   -39.4     753      -     see record
slice_run8c slice glob. rt. -570.5   -195.5   -41.7     25,305   -     see record
slice_run9a slice glob. rt. -178.0   -68.8    +5.2      58       -     see record
slice_run9b slice det. rt.  -20.0    -0.09    -32.9     0        1     7,807 (cells)
slice_run9b slice final     -30.7    -3.2     +1.9      -        2,678 7,813 (57%)
slice_run10 slice det. rt.  -20.0    -0.09    -32.9     0        1     7,807 (cells)
slice_run10 slice final     -33.8    -2.4     +2.3      -        1     7,807 (57%)
slice_run11 slice final     -37.2    -2.4     +2.3      -        0     7,808 (57%)
slice_run12 slice final     -29.7    -2.4     +2.4      -        0     7,821 (57%)
top_place   top   placement -792.6   -22.2    -         -        -     213,080 (62%)
top_gated   top   placement -44.6    -0.21    -         -        -     213,259 (62%)
top_34bd2b2 top   placement +5.1     0        -         -        -     213,141 (62%)
top_cts     top   clock     -112.5   -10.7    -70.7     -        -     see record
topclk      top   clock     -61.6    -0.34    -53.7     -        -     see record
topearly    top   clock     -53.4    -0.26    -45.9     -        -     see record
top_grt     top   glob. rt. -284.7   -153.1   -82.5     2.55 M   -     see record
top10       top   placement -109.2   -10.1    -         -        -     213,320 (62%)
top10       top   clock     -62.3    -0.51    -135.0    -        -     see record
top_spread  top   glob. rt. -1,500.2 -186.0   -         0.55 M   -     see record
top11       top   placement -111.3   -10.95   -         -        -     213,321 (62%)
top11       top   clock     -66.8    -0.54    -53.5     -        -     see record
top12       top   placement -170.2   -10.94   -         -        -     213,325 (62%)
top12       top   clock     -57.4    -0.42    -48.2     -        -     see record
top13       top   det. rt.  -5,146.9 -513.3   -290.1    0.73 M   1.11M 8,339 (cells)
top14       top   clock     -57.4    -0.43    -47.4     -        -     see record
top14       top   glob. rt. -2,024.5 -583.1   -350.7    0.74 M   -     8,560 (cells)
top15       top   final     -651.5   -883.4   -371.7    0.74 M   1.11M 8,560 (cells)
slice_run13 slice final     -41.8    -2.93    +2.1      -        0     7,821 (57%)
topz        top   glob. rt. -1,526.4 -355.4   -363.2    1.95 M   -     8,668 (cells)
topx        top   glob. rt. -1,574.9 -612.3   -266.7    1.36 M   -     8,309 (cells)
topy        top   glob. rt. -1,605.7 -297.5   -236.3    1.19 M   -     8,369 (cells)
top16       top   glob. rt. -1,510.0 -466.5   -311.8    1.44 M   -     8,255 (cells)
top_column  top   placement -162.2   -5.31    -         -        -     214,310 (62%)
top17       top   final     -728.7   -1,023.1 -298.3    1.44 M   2.00M 8,255 (cells)
slice_skew  slice final     -902.1   -567.1   -16.0     -        0     7,852 (cells)
slice_copy  slice final     -246.3   -114.8   +2.2      -        0     see record
slice_buf   slice final     -629.4   -88.2    +2.2      -        1     7,846 (cells)
slice_pull  slice placement -96.3    -22.30   -         -        -     see record
slice_ra    slice ECO rd 2  -38.5    -5.01    -20.3     -        -     see record
slice_run14 slice placement +1.6     0        -         -        -     12,700 (51%)
slice_run14 slice glob. rt. +5.3     0        +2.4      0        -     7,332 (cells)
slice_run14 slice final     +2.2     0        +2.2      -        0     7,333 (54.5%)
top18       top   glob. rt. -1,495.5 -437.8   -353.7    1.43 M   -     see record
slice_t15   slice det. rt.  +2.5     0        +3.0      0        0     7,412 (cells)
slice_run15 slice placement +4.1     0        -         -        -     12,738 (51%)
slice_run15 slice glob. rt. -5.3     -0.01    +5.9      0        -     7,362 (cells)
slice_run15 slice ECO rd 3  +2.6     0        -4.2      -        3     7,364 (cells)
slice_run15 slice final     +2.6     0        -4.2      -        0     7,364 (54.9%)
slice_run16 slice final     +2.6     0        +2.5      -        0     7,364 (54.9%)
top19       top   glob. rt. -1,346.2 -488.4   -291.0    1.42 M   -     8,342 (cells)
slice_rx    slice ECO rd 3  -28.8    -4.73    +0.3      -        0     see record
slice_fan   slice ECO rd 2  -7.7     -0.01    +2.4      -        0     see record
slice_lane  slice ECO rd 2  -15.3    -0.13    +2.2      -        0     see record
slice_run17 slice ECO rd 3  -12.3    -0.02    +1.6      -        2     see record
slice_run18 slice placement -0.9     -0.001   -         -        -     see record
slice_run18 slice glob. rt. +5.0     0        -3.3      0        -     7,261 (cells)
slice_run18 slice final     +2.0     0        +2.0      -        0     7,262 (54.2%)
top20       top   glob. rt. -1,361.5 -585.5   -348.9    1.15 M   -     8,341 (cells)
lane_t1     top   glob. rt. -1,185.7 -281.4   -298.0    68,767   -     8,292 (cells)
lane_t2     top   glob. rt. -1,390.8 -245.5   -245.7    199,772  -     see record
lane_t3     top   glob. rt. -965.6   -63.0    -102.4    5,182    -     10,753 (cells)
lane_t5a    top   glob. rt. -        -        -         4,501    -     see record
lane_t5b    top   glob. rt. -        -        -         2,717    -     see record
lane_t5n    top   glob. rt. -1,169.1 -54.4    -160.2    6,392    -     10,499 (cells)
lane_t3     top   final     -350.1   -58.0    -91.4     5,182    0     10,753 (cells)
top21       top   final     -165.8   -50.3    -179.1    6,392    0     10,499 (cells)
top22       top   ECO rd 1  -141.7   -22.9    -123.9    6,392    0     10,857 (cells)
top22       top   final     -127.4   -18.4    -50.0     6,392    0     10,979 (cells)
top23       top   glob. rt. -948.4   -105.1   -151.4    6,356    -     10,846 (cells)
top23       top   det. rt.  -217.1   -144.1   -183.6    6,356    1     10,846 (cells)
top23       top   ECO rd 1  -447.6   -234.4   -266.4    6,356    1     11,405 (cells)
top23_m67   top   glob. rt. -975.1   -72.0    -104.0    6,270    -     see record
=========== ===== ========= ======== ======== ========= ======== ===== =================

The row ``slice_run13`` is the slice rebuilt by ``make`` on a new machine
(section 13 of the slice's run record). The rows ``slice_run15`` and ``slice_t15``
are the slice with the mends after the freeze (section 20): run 15's ECO
stage left 3 router markers, which the marker stage cleared before the final
stage, and the trial's route stage row gives its global route slack. The row
``slice_run16`` is run 15 taken through the patch stage, which buffers the
``scan_en`` port and mends the last two hold misses (section 21); it is
signed off. The row ``top19`` is the top on the mended RTL and slice run
16's views, taken to global route, with flat timing on its estimate
(section 24 of the top route record). The row ``slice_rx`` is a slice
rebuilt with the receive checker's mend, stopped after its ECO stage, and
``slice_fan`` one with both slice mends and a fanout limit at placement,
stopped in its third ECO round (section 22 of the slice record). The rows
``slice_lane`` and ``slice_run17`` are slices with the replay lanes, and
run 17 with the acknowledge hold as well, which missed setup after routing
on the merge register's shift and are not kept; ``slice_run18`` adds
``ctl_merge_shift`` and is signed off (section 23). The rows ``topz``, ``topx`` and
``topy`` are exploratory tops on interim slice views, taken at global route
before repair (section 15 of the top route record), and ``top16`` is the top
on the views of slice run 13 at global route (section 16). The row
``top_column`` is top16's placement with the FDI registers fenced at the link
centres, stopped after placement (section 17). The row ``top17`` is top16 taken to
its GDS with one detailed-route pass (section 18). The row ``slice_skew``
is run 13's ECO result with a useful-skew and long-wire round, a side run
that is not kept (section 14 of the slice's run record). The rows
``slice_copy`` and ``slice_buf`` are run 13's ECO result with its late
paths' long wires split by driver copies or by buffers at the far loads,
side runs that are not kept (section 15). The row ``slice_pull`` is a
placement trial with the select decode pulled toward its ports, stopped
after placement (section 16). The row ``slice_ra`` is run 13's clock stage
routed with a resistance-aware global route, whose ECO stage stopped in its
third round; its figures are those after the second round (section 17).
The rows ``slice_run14`` are the slice with the transmit stage of commit
06698b3 and timing-driven placement (commit 320fabc), built by ``make``:
placement with ideal clocks, global route after repair, and the extracted
final database (section 18); its views are the ones the build now holds.
The row ``top18`` is the top on the views of slice run 14, taken to global
route in a build folder of its own, with slack at global route before repair
(section 23 of the top route record).

The records are ``depth_trial.rst``, ``trial_place.rst``,
``outline_place.rst``, ``top_place.rst``, ``top_place_gated.rst``,
``top_cts.rst``, ``slice_route.rst``, ``top_route.rst`` and ``top_ir.rst``.

The row ``top20`` is the top on slice run 18's views to global route (section
25 of the top route record), and the rows ``lane_t1`` to ``lane_t5n`` are the
trials of the strip's lanes and FDI pin order on the same views (sections 26
and 27), at global route without repair, where setup is that of the scan
chain ends, timed with ``scan_mode`` free. The rows ``lane_t5a`` and
``lane_t5b`` give the overflow after eight congestion passes; their repair
on global-route parasitics was stopped. The second row ``lane_t3`` and the
row ``top21`` are routed and extracted (sections 28 and 29), and their DRC
column is the detailed router's count; so are the rows ``top22``, run top21
after the first and the second round of the top's ECO stage (section 32). The rows ``top23`` are the top with the RDI port cells in rows under the slices and the register groups fed beside the H-tree taps, at global route before repair, after its detailed route, extracted before the ECO stage, and after the ECO stage's first round, on which the stage stopped with one router violation (section 35). The row ``top23_m67`` is run top23's clock database through the global-route stage with clock nets held to M6 and M7, a side run (section 36). The row ``slice_route`` is taken at global route, after design repair. The
row ``slice_run5`` gives its setup and hold at global route after every
repair and the router's violations after ten detailed passes, when the run
was stopped; ``slice_run6`` and ``slice_run7`` are taken at their first
global route, before repair (``slice_route.rst``). The row ``slice_run8``
gives setup and hold at global route after every repair and the router's
violations after its last pass, and its final row the extracted final
database after the ECO stage (``runs/d2d_slice_route.txt``); ``slice_run8b`` and ``slice_run8c`` are taken
at their first global route, before repair. The rows ``slice_run9a`` and
``slice_run9b`` are taken at global route after every repair, the router's
violations after its last pass, and the final database after the ECO stage
(section 9 of the slice's run record). The rows ``slice_run10`` are taken
the same way (section 10 of the slice's run record), and ``slice_run11`` is
run 10's route taken through the two-round ECO stage (section 11), and
``slice_run12`` the same route through the three-round ECO stage (section 12). The rows ``topclk``,
``topearly`` and ``top_grt`` are recorded in ``top_cts.rst`` and
``top_route.rst``, and the rows ``top10`` (the top on the views of slice
run 10) in section 6 of ``top_cts.rst``; the row ``top_spread`` (density
0.12, routability-driven, slack at placement, overflow of a global route of
the placement) in section 8 of ``top_route.rst``; the rows ``top11`` and ``top12`` (the top on
the views of slice runs 11 and 12) in sections 7 and 8 of ``top_cts.rst``; the row ``top13``
(top12's clock database through the top's route stage) in section 10 of
``top_route.rst``, with slack on global-route parasitics with the scan ports
free and the router's violations after its first pass, and ``top14`` (the
clock stage of commit fcfc552) in section 11; the row ``top15`` (top14's
global route through one detailed pass to GDS) in section 12, with slack
on the extracted final database and the router's count after that pass. The row ``rx_spacing`` is the slice of commit b5d80a8 placed by ``make
slice-place`` with the settings of ``outline_place.rst``, and the row
``top_34bd2b2`` is the top of commit 34bd2b2, recorded in
``top_place_gated.rst``.

.. ======================================================================
.. top_cts.rst
.. First run of the top's clock stage
.. ======================================================================

==================================
Run record: the top's clock stage
==================================

1 Run
=====

``flow/cts_top.tcl`` ran on the top placed from commit 34bd2b2 (4 threads,
657 s, 2.5 GB). It places the H-tree of ``flow/htree.tcl`` by coordinates
taken from the slice instances and the clk pin, builds the tree of the top's
own registers with OpenROAD, balances each clock group to the slices'
register arrival with delay chains sized from each group's measured stage
delay, and repairs setup at SS and hold at FF. The slices were the placed
slice's views, which carry no clock tree, so the slice latency was taken as
its budget of 215 ps and each tap as its buffer's input plus 30 ps. Every
figure is an estimate with placement parasitics.

2 Tree
======

The root buffer stands at (683, 251) um, 3 um east of the keep-out, and
drives a trunk at y = 210 um that passes 7 um under it. The arms are 342.9 um
(west) and 337.0 um (east) long with one repeater each, and branch to the
links at x = 340 and 1,020 um and the slice pairs at x = 170, 510, 850 and
1,190 um. All tree buffers are LVT (BUFx24 at the root, links and taps,
BUFx16f in the arms and pairs) on M6 and M7 with a double-width,
double-spacing rule. No tree buffer stands in the keep-out or on a slice.

The following table gives the clock figures at SS before repair.

=============================== ================ ===========
Figure                          Result           Target
=============================== ================ ===========
Tap buffer inputs               349.8 to 355.4   15 ps apart
Slice registers (tap + 215 ps)  597.5 ps
Top registers                   582.1 to 648.1   mean 598.8
Insertion                       648.1 ps         595 ps
Skew over both levels           66.0 ps          100 ps
Top clock slew                  43.7 ps          60 ps
=============================== ================ ===========

The first balancing assumed 20 ps a delay stage, where a stage takes 26 to
37 ps, and left every group 48 to 136 ps late (insertion 767 ps, skew 169
ps). Chains sized from the measured delay converged in three rounds, with the
16 group means 14.5 ps early to 8.9 ps late. Leaf buffers of BUFx8 and up in
clusters of 12 brought the slew from 104 to 43.7 ps. Insertion misses
because the tap and the slice budget already reach 597.5 ps, and the
synchronizer's first stage, on a leaf buffer of its own, reaches 648 ps.

3 Repair
========

Setup and hold repair were each limited to 2 passes.

=================== ============== ==============
Figure              Before repair  After repair
=================== ============== ==============
Setup WNS (SS)      -67.5 ps       -112.5 ps
Setup TNS           -3.1 ns        -10.7 ns
Hold WNS (FF)       -96.8 ps       -70.7 ps
Hold buffers                       4,697
=================== ============== ==============

Hold repair put buffers on the ``rdi_pl_data`` inputs into the slices, which
made setup worse (``u_slice_7/rdi_pl_data[206]``), and stopped with RSZ-0064.
The clock-gating checks lose about 228 ps, because the delay chains stand in
front of the clock gates, whose own trees are about 200 ps deep.

4 Runs on the treed slice
=========================

The stage was reworked and run twice more on slice views that carry the
slice's tree. The views now also give the slice's flop arrival per corner
(``views/d2d_slice_ss.clock``), which the stage balances to in place of the
215 ps budget. Every top clock buffer is SLVT, each group of top registers is
brought to the mean slice clk pin arrival plus the slice's mean flop arrival,
the reset synchronizer has a root of its own, and a slow clock pin moves to a
nearby leaf or gets one. Run ``topclk`` used the views of the slice's tree
stage on the earlier slice floorplan, and run ``topearly`` the views of the
slice's global route (run 5 of ``runs/slice_route.rst``, memory columns on
the south edge), both with placement parasitics at the top.

The following table gives the clock and timing figures at SS (hold at FF).

=============================== ============== ============== ============
Figure                          topclk         topearly       Limit
=============================== ============== ============== ============
Tap buffer inputs, spread       5.5 ps         5.4 ps         15 ps
Slice flops behind the clk pin  187 to 227 ps  191 to 250 ps
Top registers                   535 to 583 ps  550 to 590 ps
Insertion                       582.5 ps       603.7 ps       595 ps
Skew over both levels           47.8 ps        63.7 ps        100 ps
Top clock slew                  33.2 ps        28.0 ps        60 ps
Setup WNS before, after repair  -70.6, -61.6   -122.3, -53.4
Hold WNS before, after repair   -66.9, -53.7   -58.5, -45.9
Hold buffers                    2,687          2,821
=============================== ============== ============== ============

On the routed slice's global-route tree the slice's latest flop stands 250
ps behind its clk pin, against 227 ps after its tree stage, and the
insertion over both levels misses by 8.7 ps. The balancing chains stay in
front of the clock gates: a chain below a gate would cost the enable's
gating check the chain's delay. The worst setup paths after repair are the
FDI ready and slot bus paths, and the worst hold misses the FDI data inputs
into ``slot_data`` registers, where hold repair stopped (RSZ-0064). Run
``topclk`` passed ``scripts/flat_clock.tcl`` with insertion 584.5 ps and skew
53.0 ps, both levels on estimated parasitics.

5 Next
======

The slice's tree must come in 9 ps earlier at its latest flop, or the
H-tree faster, to meet the insertion limit; hold at the FDI inputs needs the
route stage's delay cells. The top is routed in ``runs/top_route.rst``.

6 Run on the views of slice run 10
==================================

Run ``top10`` rebuilt the top from synthesis on the views of run 10 of the
slice (``runs/slice_route.rst`` section 10, extracted final database), with
the flow of commit c6e4e0b and the clock stage's setup repair without its
iteration limit: with ``-max_iterations 120`` the tool stopped on an
assertion of its ECO journal (``odb::dbJournal``, signal 6) in the first
setup pass. Placement (8 threads, 22 minutes) gave 51,863 cells of the
top at 62% utilization with the slices and setup -109.2 ps at SS with
ideal clocks. The clock stage took 21 minutes.

On these views the slice's flops stand 189.0 to 275.6 ps behind its clk
pin at SS (mean 220.0 ps), against 191 to 250 ps for run ``topearly``.

=============================== ================================ ========
Figure                          top10                            Limit
=============================== ================================ ========
Tap buffer inputs, spread       4.9 ps                           15 ps
Slice flops from the top clk    541.7 to 633.1 ps
Top registers                   548.8 to 693.4 ps (mean 573.5)
Insertion                       693.4 ps                         595 ps
Skew over both levels           151.7 ps                         100 ps
Top clock slew                  44.3 ps                          60 ps
Setup WNS before, after repair  -125.8, -62.3 ps
Hold WNS before, after repair   -146.1, -135.0 ps
Hold buffers                    2,963
=============================== ================================ ========

The latest top registers are the per-slice reset stages
(``reset_slice_n[6]`` at 692.7 ps), which the stage gives leaf buffers of
their own; the slice's own tree is 26 ps later at its latest flop than on
the views of run ``topearly``. Insertion and skew both miss, on placement
parasitics. The worst hold misses are scan-in pins of the link B sideband
(``u_link_b.u_sideband.queue_count[2]`` at -146.1 ps before repair), where
hold repair stopped (RSZ-0064). The causes were not traced further in this
session.

7 Run on the views of slice run 11
==================================

Run ``top11`` repeated the top's floorplan, placement and clock stages on the
views of run 11 of the slice (``runs/slice_route.rst`` section 11), with the
flow of commit 0ecbcce at 6 threads; synthesis was unchanged. Placement took
20 minutes and the clock stage 18.

=============================== ================================ ========
Figure                          top11                            Limit
=============================== ================================ ========
Cells after placement           51,887 (62% with the slices)
Placement setup WNS at SS       -111.3 ps (TNS -10.95 ns)
Tap buffer inputs, spread       5.0 ps                           15 ps
Slice flops from the top clk    541.4 to 633.1 ps
Top registers                   543.4 to 652.0 ps (mean 573.4)
Insertion                       652.0 ps                         595 ps
Skew over both levels           110.5 ps                         100 ps
Top clock slew                  42.8 ps                          60 ps
Setup WNS before, after repair  -106.7, -66.8 ps
Hold WNS before, after repair   -66.1, -53.5 ps
Hold buffers                    2,767
=============================== ================================ ========

Against ``top10`` the latest top register (the per-slice reset stage
``reset_slice_n[7]``) comes 41 ps earlier and the worst hold miss at FF is
53.5 ps instead of 135.0 ps; insertion and skew still miss on placement
parasitics. The worst hold misses before repair are the slot data
registers of the top (``slot_data[727]`` at -66.1 ps). The top's route stage
was not run on this placement (``runs/top_route.rst`` section 8).

8 Run on the views of slice run 12
==================================

Run ``top12`` repeated the same stages on the views of run 12 of the slice
(``runs/slice_route.rst`` section 12), with the flow of commit 2f1aebf at 6
threads. Placement took 20 minutes and the clock stage 22.

=============================== ================================ ========
Figure                          top12                            Limit
=============================== ================================ ========
Cells after placement           51,898 (62% with the slices)
Placement setup WNS at SS       -170.2 ps (TNS -10.94 ns)
Tap buffer inputs, spread       5.0 ps                           15 ps
Slice flops from the top clk    541.6 to 610.3 ps
Top registers                   558.4 to 655.1 ps (mean 572.5)
Insertion                       655.1 ps                         595 ps
Skew over both levels           113.6 ps                         100 ps
Top clock slew                  48.1 ps                          60 ps
Setup WNS before, after repair  -114.7, -57.4 ps
Hold WNS before, after repair   -59.9, -48.2 ps
Hold buffers                    2,732
=============================== ================================ ========

The slice's latest flop now stands 252.8 ps behind its clk pin (run 11:
275.8 ps), since the ECO's clock branch copies advanced the late leaves,
so the slices' flops end 22.8 ps earlier; the latest top register is still a
per-slice reset stage (``reset_slice_n[7]`` at 655.1 ps), which sets both
the insertion and the skew. Placed setup is 58.9 ps worse than ``top11``'s
on the same synthesized netlist; the cause was not traced in this session.

# Jackfish-D2D die-to-die adapter

The adapter joins one edge of a compute chiplet to its neighbour over two UCIe
links. Each link stripes whole 256-byte flits over four x16 modules at
16 GT/s, retries per module with go-back-N, and re-stripes over the live
modules when one fails, replaying every unacknowledged flit in order. It is
built in ASAP7 at 1.125 GHz as two levels: the module slice `d2d_slice`,
hardened once and placed eight times with four `fakeram7_64x256` macros
each, and the top `d2d_adapter`, which holds the stripe, merge, replay and
re-stripe logic of both links.

![Placed adapter](runs/d2d_adapter_place.png)

## Status

The design is **not signed off**. RTL freeze is declared at commit 6c5f689:
from there on an RTL change needs a reason from a report, a review or a
failing test. Commit 768e19a changes the retry engine after the freeze, with
a failing bench check as its reason (specification section 6.2: the first
acknowledge step after a clear must restart the slice's retry timer). Both
levels are synthesized at full size (8 slices, 32 macros, DEPTH 16) and
placed on the floorplan of the specification.

The slice has been taken to GDS, views and a full sign-off run for the first
time (run 8: RTL of commit 6c5f689, flow of commit 5648f17, before the retry
engine change). Its slot and merge pins now stand in row-bit order. Detailed
routing left 1,472 violations and the ECO stage 5,418, all in the slot
region, where the slot pins stand 23 to the um while the merge pins at 17 to
the um routed clean; setup misses by 168 ps and hold by 35 ps there. The
sign-off command's run fails routing, drc, lvs, slack, clocks and electrical,
each in the slot region, and passes every other check it ran
(`runs/slice_route.rst`, `runs/signoff.csv`). The top has not been rebuilt
on these views: its clock stage meets its tap, skew and slew targets on
views of an earlier slice and misses insertion by 8.7 ps, and its global
route overflows by 2.55 million where the top's cells pack against the
slices' north edge. Every miss is listed in `signoff/pending`.

The following table sets the specification's targets against the measured
figures. Bench and coverage figures of the adapter come from the RTL and
bench of commit d44a1f9 (`make bench`, `signoff run --only
mutants,coverage`). The mutant figures of both levels come from the bench
with the stalled resend of every retry entry, and `doc/mutant_survivors.rst`
gives the reason of each survivor. Implementation figures come from the runs
recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, full width | 4 flits / 9 cycles | 4.0 | bench `workload` |
| Throughput, one module out | 3 flits / 9 cycles | 3.0 | bench `workload` |
| Latency FDI to RDI | at most 6 cycles | 5 | bench `latency` |
| Latency RDI to FDI | at most 8 cycles | 4 | bench `latency` |
| Coverage, lines and branches | at least 90% | 99.4%, 99.3% | `signoff --only coverage` |
| Mutants caught, adapter | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants` |
| Mutants caught, slice | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff run signoff/d2d_slice.toml --only mutants` |
| Slice cells at synthesis | 22,000 planned, 66,000 limit | 44,134 | slice synthesis of commit 6c5f689 |
| Top cells at synthesis (own logic) | 18,000 planned, 54,000 limit | 24,306 | top synthesis of commit 6c5f689 |
| Slice utilization | 52% | 52% placed, 56.8% final (160 x 160 um) | `runs/slice_route.rst`, run 8 |
| Slice WNS at placement (SS, 5% OCV, ideal clock) | at least -44 ps | -7.1 ps | `runs/slice_route.rst`, run 8 |
| Top WNS at placement | at least -44 ps | +5.1 ps (earlier slice views), -120.9 ps (routed slice's views) | `runs/top_place_gated.rst`, `runs/top_cts.rst` run topearly |
| Channels between slices | at most 10 um | 9.776 um | `scripts/check_layout.tcl` on the placed top |
| SLVT share of cells | at most 28% | 5.0% (final slice) | `scripts/check_layout.tcl`, run 8 |
| H-tree tap arrivals | within 15 ps | 5.4 ps (estimate) | `runs/top_cts.rst`, run topearly |
| Insertion delay | at most 595 ps | 603.7 ps (estimate) | `runs/top_cts.rst`, run topearly |
| Skew at registers, both levels | at most 100 ps | 63.7 ps (estimate) | `runs/top_cts.rst`, run topearly |
| Clock slew | at most 60 ps | 28.0 ps (top estimate), 46.0 ps (final slice) | `runs/top_cts.rst`, `runs/d2d_slice_route.txt` |
| Hold buffers | under 10% of cell area | 4.4% (final slice) | `scripts/check_layout.tcl`, run 8 |
| Slice global route | no overflow | 0 after repair; setup -20.0 ps (run 8: -154.4 ps) | `runs/slice_route.rst`, run 9b |
| Slice detailed route | no violation | 1 after routing, 2,678 after the ECO | `runs/slice_route.rst`, run 9b |
| Slice timing, final (extracted) | no miss | setup -30.7 ps (SS), hold +1.9 ps (FF) by the flow's final report; the sign-off command has not run on run 9b (run 8: -167.9 ps, -35.4 ps) | `runs/slice_route.rst`, run 9b |
| Slice DRC, LVS | clean | 80 deck markers in 5 rules, 86 shorts | sign-off run of run 8 |
| Top global route | no overflow | 2,551,111 | `runs/top_route.rst` |
| Slice GDS and views | delivered | written (run 8), not clean | `make slice-final slice-views` |
| IR drop at the assumed bumps, top GDS, flat timing | specification | not yet run (the slice's own static drop passes with supplies at its pins) | |

Figures marked as estimates rest on placement parasitics at the top and on
the slice's views written from its global route. The SRAM has a typical
timing view only.

The slice holds about twice the planned cells (`runs/depth_trial.rst`), so
the outline was grown from the trial netlist to 160 x 160 um slices in a
1,360 x 257 um die (349,520 um2, 5.3 to 1), which keeps the specified 52%
partition utilization.

### Own checks

The sign-off command does not judge the following, so the project's own
scripts do. Each has a test in `tests/cases/` that must see it fail on a bad
input.

| Check | Script | Bad case | Last result |
|---|---|---|---|
| Floorplan and scan targets of the placed slice | `scripts/check_targets.tcl` | `check_targets_bad.sh` | pass (CI) |
| Utilization, channels, keep-out, SLVT, hold buffers, layers | `scripts/check_layout.tcl` | `check_layout_bad.sh` | final slice of run 8: fails utilization (56.8% against 50% to 56%), passes SLVT, hold buffers and layers; the top not yet routed |
| Scan shift through every chain, both levels | `scripts/scan_shift.py` | `scan_shift_bad.sh` | pass on the placed databases (36 chains) and on the final slice of run 8 (4 chains) |
| No unknown control output after reset | `scripts/xprop_reset.sh` | `xprop_reset_bad.sh` | pass |
| Flat timing across both levels | `scripts/flat_timing.tcl` | | not run: no level is routed |
| Flat clock arrival, insertion and skew | `scripts/flat_clock.tcl` | `flat_clock_bad.sh` | pass on estimated parasitics of the top's clock stage (run topclk: insertion 584.5 ps, skew 53.0 ps); not yet on routed data |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs
rumur (Debian package `rumur`), which it installs when missing.

## Use

The test command is

    make test

which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
mutant and coverage checks, the four-state reset check, the slice through
placement with the flow's own checks and its scan shift simulation, the early
constraint checks of both levels, and the floorplan and scan target check
(with its negative case).

| Target | What it does |
|---|---|
| `make slice-place`, `make top-place` | flow of one level up to placement |
| `make slice-cts`, `slice-route`, `slice-eco`, `slice-final` (`top-` alike) | the stages after placement: clock tree, route, ECO on the routed database, fill and extraction, GDS; `ROUTE_ALLOW_OVERFLOW=1` and `ROUTE_ALLOW_DRC=1` let a route go on past overflow or router violations |
| `make slice-synth DEPTH=8` | trial synthesis at another buffer depth |
| `make model` | the protocol models (outside CI) |
| `make bench` | the testbench through the sign-off command |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF) |
| `make signoff` | every level to GDS, the full sign-off and the own checks (`scripts/signoff_all.sh`; hours) |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, environment models and the macro's behavioural model |
| `model/` | reference model and Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, review record and surviving mutants |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |

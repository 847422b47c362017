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
failing test. Both levels are synthesized at full size (8 slices, 32 macros,
DEPTH 16) and placed on the floorplan of the specification. The slice's
memory columns now stand on the south edge of its core, which cleared its
global route, and the slice has reached detailed routing for the first time,
but the detailed router has not converged (6,516 violations after 10 of its
20 passes, most under the slot pins; holding the cells under those pins to
40% leaves 31% fewer after the first pass), so neither level has a GDS or a
full sign-off run. The top's
clock stage meets its tap, skew and slew targets on views of the slice's
global route and misses insertion by 8.7 ps; its global route aborts in the router unless the
H-tree's non-default rule is taken off for it, and then overflows by 2.55
million where the top's cells pack against the slices' north edge. Every
miss of the checks run so far is listed in `signoff/pending`.

The following table sets the specification's targets against the measured
figures. Bench, coverage and mutant figures of the adapter come from the RTL
and bench of commit d44a1f9 (`make bench`, `signoff run --only
mutants,coverage`); the bench's three latency checks added later keep the
adapter at 28 of 30 and 18 of 20 and give the slice-level figure (the
sign-off command's slice configuration). Implementation figures come from
the runs recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, full width | 4 flits / 9 cycles | 4.0 | bench `workload` |
| Throughput, one module out | 3 flits / 9 cycles | 3.0 | bench `workload` |
| Latency FDI to RDI | at most 6 cycles | 5 | bench `latency` |
| Latency RDI to FDI | at most 8 cycles | 4 | bench `latency` |
| Coverage, lines and branches | at least 90% | 99.4%, 99.3% | `signoff --only coverage` |
| Mutants caught, adapter | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Mutants caught, slice | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | `signoff run signoff/d2d_slice.toml --only mutants` |
| Slice cells at synthesis | 22,000 planned, 66,000 limit | 44,134 | slice synthesis of commit 6c5f689 |
| Top cells at synthesis (own logic) | 18,000 planned, 54,000 limit | 24,306 | top synthesis of commit 6c5f689 |
| Slice utilization at placement | 52% | 52% (160 x 160 um) | `runs/slice_route.rst`, run 5 |
| Slice WNS at placement (SS, 5% OCV, ideal clock) | at least -44 ps | -1.5 ps | `runs/slice_route.rst`, run 5 |
| Top WNS at placement | at least -44 ps | +5.1 ps (earlier slice views), -120.9 ps (routed slice's views) | `runs/top_place_gated.rst`, `runs/top_cts.rst` run topearly |
| Channels between slices | at most 10 um | 9.776 um | `scripts/check_layout.tcl` on the placed top |
| SLVT share of cells | at most 28% | 4.4% (slice at global route) | `runs/slice_route.rst`, run 5 |
| H-tree tap arrivals | within 15 ps | 5.4 ps (estimate) | `runs/top_cts.rst`, run topearly |
| Insertion delay | at most 595 ps | 603.7 ps (estimate) | `runs/top_cts.rst`, run topearly |
| Skew at registers, both levels | at most 100 ps | 63.7 ps (estimate) | `runs/top_cts.rst`, run topearly |
| Clock slew | at most 60 ps | 28.0 ps (top), 35.4 ps (slice) | `runs/top_cts.rst`, `runs/slice_route.rst` |
| Hold buffers | under 10% of cell area | 4.0% (slice at global route) | `runs/slice_route.rst`, run 5 |
| Slice global route | no overflow | 0, setup -185 ps | `runs/slice_route.rst`, run 5 |
| Slice detailed route | no violation | not converged | `runs/slice_route.rst`, run 5 |
| Top global route | no overflow | 2,551,111 | `runs/top_route.rst` |
| GDS, IR drop, DRC, LVS, flat timing | specification | not yet run | |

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
| Utilization, channels, keep-out, SLVT, hold buffers, layers | `scripts/check_layout.tcl` | `check_layout_bad.sh` | placed databases only: channels fixed, routed checks not yet run |
| Scan shift through every chain, both levels | `scripts/scan_shift.py` | `scan_shift_bad.sh` | pass on the placed databases (36 chains) |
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
| `doc/` | specification, interface and review record |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |

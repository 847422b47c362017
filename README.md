# Jackfish-D2D die-to-die adapter

The adapter joins one edge of a compute chiplet to its neighbour over two UCIe
links. Each link stripes whole 256-byte flits over four x16 modules at
16 GT/s, retries per module with go-back-N, and re-stripes over the live
modules when one fails, replaying every unacknowledged flit in order. It is
built in ASAP7 at 1.125 GHz as two levels: the module slice `d2d_slice`,
hardened once and placed eight times with four `fakeram7_64x256` macros
each, and the top `d2d_adapter`, which holds the stripe, merge, replay and
re-stripe logic of both links.

![Routed adapter, run top22 (V7 to M9 hidden)](runs/d2d_adapter_route.png)

## Status

The slice is **signed off**; the top is **not**. Every open item is listed in
`signoff/pending`.

**Slice.** Slice run 18 is the build of the present slice RTL (commit
2f7cca8, the same slice files as main) by `make`, through the marker and
patch stages. The sign-off command's full run on it (`signoff run
signoff/d2d_slice.toml -j 8 --record`) ends in SIGNOFF PASS: setup +0.9 ps
at SS, hold +2.0 ps at FF in both modes, scan shift setup +6.83 ns, port
skew 17.4 ps against 44.4 ps, clock slew 24.0 ps, static drop 0.51% (VDD)
and 0.39% (VSS) with supplies at the slice's pins, no router marker, the
deck clean on 52 of 256 windows and LVS traced (`runs/slice_route.rst`
section 23, `runs/signoff.csv`). The slice's boundary changed for it: a
replay row now comes on all four quarters of `slot_data`, the link sends
`ctl_merge_shift` (the grant of beat 0) from a register of its own, and the
slice reports `sts_ack_hold` (interface specification, section 4). On a
new machine `make` rebuilt slice run 18 from its synthesis with the same
figures, and the sign-off command's full run on that build (without
`--record`) again ended in SIGNOFF PASS with 28 checks passed
(`runs/top_route.rst` section 35).

**Top.** Run top22 routes in detail without a violation, but its timing,
clock and deck targets are not met and no full sign-off run has been made on it,
so it is not signed off. Each slice's slot, merge and replay bits run the
length of their link through the 95 um strip, which is laid out in lanes
(datasheet 11, `flow/lanes.tcl`): each bit path stands at its own height and
each FDI register under its own pin. Run top21, built by `make` on slice run
18's views, routes with no violation after eight passes. The top's ECO stage
(`flow/eco_top.tcl`) then runs two rounds on the extracted route: port
buffers, slew and setup repair, and hold delay cells in front of single load
pins where setup bears them. Its result, run top22, reads setup -127.4 ps
(TNS -18.4 ns) at SS and hold -50.0 ps at FF, extracted; flat timing across
both levels reads func setup -132.2 ps (the slot bus into the slices) and
hold -42.8 ps, and scan shift setup +164.4 ps. The worst hold misses left
are the RDI inputs, which run from the south edge straight to the slice pins
with no row for a cell between, and whose budgets count from the top's
registers, about 45 ps before the slices' flops at FF; 64 transmit registers
behind the FDI inputs miss by up to 18.3 ps at FF. A partial run of the
sign-off command on top22 passes placement, grid, parasitics and corners and
leaves slack and electrical open (51 slew misses, and the 4,152 RDI ports
without a top buffer). The top's clock tree misses its
insertion and skew targets (781.4 ps and 220.3 ps flat on run top22).

Run top23, the build of main's flow (commit 9fc4b30) on slice run 18, gives
each of the 4,152 RDI ports a cell of its own in four rows under the slices
and feeds the top's register groups beside the H-tree taps. It is worse than
run top22: routed, it reads setup -217.1 ps at SS and the top's registers
reach 881.9 ps; the top's ECO stage then stops after its first round on one
router violation that neither the route nor that round clears (M3 spacing
against slice 5's metal on its north edge), and that round's database reads
setup -447.6 ps flat, hold -304.8 ps flat at FF, insertion 1,057.8 ps and
skew 384.2 ps, taps spread over 44.9 ps. `make top-final` on the flow of that
commit therefore stops in the ECO stage, and the last top layout taken to GDS is run top22,
from the flow of commit 4684266 (`runs/top_route.rst` section 35). The
global-route stage now holds the clock nets to M6 and M7, where the H-tree
is planned: at global route that brings the taps about 100 ps earlier and
cuts the flat insertion from 903.9 to 717.8 ps and the skew from 206.7 to
135.9 ps, with the tap spread at 37.8 ps against 23.5 (side run top23_m67,
section 36); it has not been routed in detail.

The sign-off deck's run on run top21 stopped without a verdict when the machine ran out of
memory: the 77 windows it had judged hold 101,617 markers, of which 98,393
lie in rules that the sign-off command counts as the kit's stock and does
not judge (the grid's via arrays, wires on adjacent tracks and the cells'
own layers) and 3,224 in rules that were not tabulated (`runs/top_route.rst`
sections 26 to 34).

**Function.** RTL freeze is declared at commit 6c5f689. The changes after it
each have a reason from a report or a failing bench run: the retry timer's
restart (768e19a), the merge and replay ORs split at each link's centre
(12d4353), the transmit stage rows' data path (06698b3), and the mends of
the receive stage, retry engine, replay, re-stripe and start-up rules,
sideband credits, full-rate window and scan shift constraints (merges
66eda39 to b35cfb8), and a quiet time of 72 cycles after a reset or clear,
longer than the PHY transit that interface 2.4 now bounds at 64 cycles
(merge d837c6b, top RTL only), the receive checker's overflow term and the
retry engine's NOP hold (b6ea18e, 7ecf023), and the acknowledge hold that
bounds the age of an acknowledge in a row held at RDI (merge a1a8796). Each
mend has a regression run that fails before it and passes after it (under
Use). A run whose input lies beyond the interface's bounds stays in the
testbench as a listed miss. `make model` passed on commit d115774: every
protocol model run ended with no error within its limit of 900 s
(`model/README.rst`, section 4). The models do not represent the
acknowledge's age, so the acknowledge hold has not been run through them.

The following table sets the specification's targets against the measured
figures. Function figures come from the RTL and bench of the commit named;
slice figures from slice run 18 unless another run is named; top figures
from the runs named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, full width | 4 flits / 9 cycles | 4.0 | bench `workload` |
| Throughput, one module out | 3 flits / 9 cycles | 3.0 | bench `workload` |
| Full rate up to an acknowledge loop of DEPTH x 9 cycles | 144 cycles | 4.0 flits / 9 cycles at 144 cycles, 3.76 at 146 | regression run `window_full_loop` |
| Latency FDI to RDI | at most 6 cycles | 5 | bench `latency` |
| Latency RDI to FDI | at most 8 cycles | 4 | bench `latency` |
| Coverage, lines and branches | at least 90% | adapter 99.4%, 99.5% (99.0%, 99.0% by the main bench alone); slice 99.3%, 99.5% | sign-off command on merge 301901b; slice run 18's sign-off run |
| Mutants caught, adapter | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors top 21 and 110) | sign-off command on merge 301901b |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (26 of 30 in the full run before the run `resend_skips_two_acked` was moved, section 23 of the slice record) | slice mutant check on commit de36be2; slice run 18's sign-off run |
| Slice cells at synthesis | 22,000 planned, 66,000 limit | 41,123 | slice run 18 |
| Top cells at synthesis (own logic) | 18,000 planned, 54,000 limit | 27,642 (Yosys's 29,641 without 1,990 buffers, a tie cell and the 8 slices) | run top20 |
| Slice utilization | 52% | 54.2% final with macros | `scripts/check_layout.tcl` |
| Slice WNS at placement (SS, 5% OCV, ideal clock) | at least -44 ps | -0.9 ps | `build/d2d_slice/place_timing.rpt` |
| Top WNS at placement | at least -44 ps | -113.4 ps (run top21); -116.2 ps (run top23) | `build/d2d_adapter/place_timing.rpt` |
| Channels between slices | at most 10 um | 9.776 um | `scripts/check_layout.tcl` on the placed top |
| SLVT share of cells | at most 28% | slice 1.9%, top 3.3% | flow's reports, runs 18 and top22 |
| H-tree tap arrivals | within 15 ps | 17.2 ps at the slices' clk pins, flat on run top22's routed data (15.7 ps on run top21, whose H-tree the ECO stage's router laid again; 5.1 ps at the tap buffers' inputs, estimate); 44.9 ps on run top23 after the ECO stage's first round | `scripts/flat_clock.tcl`, runs top22 and top23 |
| Insertion delay | at most 595 ps | 781.4 ps flat on run top22 (the top's registers; the slices' flops stand up to 664.3 ps), 640.5 ps estimated at the clock stage; run top23: 1,057.8 ps flat after the ECO stage's first round, 613.1 ps estimated | `scripts/flat_clock.tcl`, runs top22 and top23 |
| Skew at registers, both levels | at most 100 ps | 220.3 ps flat on run top22, 97.9 ps estimated at the clock stage; run top23: 384.2 ps flat after the ECO stage's first round, 70.8 ps estimated | `scripts/flat_clock.tcl`, runs top22 and top23 |
| Port skew at the slice's port registers | within 5% of the period (44.4 ps) of the mean arrival | 17.4 ps SS, 15.4 ps TT, 16.6 ps FF | slice run 18's sign-off run |
| Clock slew | at most 60 ps | slice 24.0 ps; top 43.0 ps extracted (run top22) | sign-off run; `runs/top_route.rst` section 32 |
| Hold buffers | under 10% of cell area | slice 5.5%, top 5.0% (the ECO stage's delay cells included) | `scripts/check_layout.tcl`, runs 18 and top22 |
| Slice global route and detailed route | no overflow, no violation | 0 overflow, 0 router markers | `runs/slice_route.rst` section 23 |
| Slice timing, final (extracted) | no miss | setup +0.9 ps (SS), hold +2.0 ps (FF), both modes, every corner | slice run 18's sign-off run |
| Slice DRC, LVS, slew | clean | pass (deck on 52 of 256 windows; LVS traced, the macros as black boxes) | slice run 18's sign-off run |
| Slice GDS and views | delivered | written and signed off | `make slice-final slice-views` |
| Top global route | no overflow | 6,392 after three passes, cleared by the detailed router (run top21); 1,153,273 before the lanes (run top20) | `runs/top_route.rst` sections 25 to 29 |
| Top detailed route | no violation | 0 after eight passes (run top21), and after each of the ECO stage's two rounds (run top22); 1 after the route and after the ECO stage's first round of run top23 | `runs/top_route.rst` sections 28, 29, 32 and 35 |
| Top timing | no miss | setup -127.4 ps (TNS -18.4 ns) at SS, hold -50.0 ps at FF, led by the RDI inputs, extracted (run top22); -165.8 ps and -179.1 ps before the ECO stage (run top21); run top23: -217.1 ps and -183.6 ps routed, -447.6 ps and -266.4 ps after the ECO stage's first round | `runs/top_route.rst` sections 29, 32 and 35 |
| Flat timing, both levels | no miss | func setup -132.2 ps, hold -42.8 ps; scan shift setup +164.4 ps, hold -42.8 ps, on run top22's routed and extracted layout with slice run 18; run top23 after the ECO stage's first round: func setup -447.6 ps, hold -304.8 ps | `scripts/flat_timing.tcl`, `runs/flat_timing_top22/`, `runs/flat_timing_top23/` |
| Top GDS | delivered | written from a route with no violation, not signed off (run top22); the deck's run on run top21's GDS stopped after 77 of 708 windows with no verdict: 98,393 of its 101,617 markers lie in rules that the sign-off command does not judge, 3,224 in rules not tabulated | `make top-final`; `runs/top_route.rst` sections 31 and 34 |
| IR drop at the assumed bumps | within 2% per rail (top's share 1.4%) | slice 0.51% and 0.39% with supplies at its pins; top VDD 6.08% (42.6 mV) on run top17, VSS not run to the end | sign-off command, ir; `runs/top_ir.rst` |

Figures marked as estimates rest on placement or global-route parasitics.
The SRAM has a typical timing view only. The slice holds about twice the
planned cells (`runs/depth_trial.rst`), so the outline was grown from the
trial netlist to 160 x 160 um slices in a 1,360 x 257 um die (349,520 um2,
5.3 to 1), which keeps the specified 52% partition utilization.

### Own checks

The sign-off command does not judge the following, so the project's own
scripts do. Each has a test in `tests/cases/` that must see it fail on a bad
input.

| Check | Script | Bad case | Last result |
|---|---|---|---|
| Floorplan and scan targets of the placed slice | `scripts/check_targets.tcl` | `check_targets_bad.sh` | pass (CI) |
| Constraints of both modes, macros and supplies at placement (no name that matches nothing, no unconstrained endpoint in func or scan shift) | `flow/check_place.tcl` (`make slice-check`) | `check_place_bad.sh` | pass on the placed slice in both modes; scan shift times the same 16,735 register and output endpoints as func (6,067 with `scan_en` held at the port) |
| Utilization, channels, keep-out, SLVT, hold buffers, layers | `scripts/check_layout.tcl` | `check_layout_bad.sh` | both levels, run top22 on slice run 18: pass (slice utilization 54.2%, channels 9.78 um, nothing in the keep-out on M1 to M7, top SLVT 3.3%, top hold buffers 5.0% with the ECO stage's delay cells, die SLVT 2.1%, die hold buffers 5.4% of cell area) |
| Scan shift through every chain, both levels | `scripts/scan_shift.py` | `scan_shift_bad.sh` | pass on the final database of slice run 18 (4 chains, 7,081 flops), and of run top22 with slice run 18 (36 chains, 62,852 scan flops, 1,962 cycles) |
| No unknown control output after reset | `scripts/xprop_reset.sh` | `xprop_reset_bad.sh` | pass |
| Flat timing across both levels | `scripts/flat_timing.tcl` | | fails on run top22's routed layout with slice run 18 (func setup -132.2 ps, hold -42.8 ps; shift setup +164.4 ps, hold -42.8 ps), as on runs top15, top17, top19, top20 and top21, whose failure was its first seen failure; fails on run top23 after the ECO stage's first round (func setup -447.6 ps, hold -304.8 ps; shift setup +77.7 ps) |
| Flat clock arrival, insertion and skew | `scripts/flat_clock.tcl` | `flat_clock_bad.sh` | fails on run top22's routed data with slice run 18 (tap spread 17.2 ps, insertion 781.4 ps, skew 220.3 ps; clock slew 43.0 ps passes); passed on estimated parasitics of the top's clock stage (run topclk); fails on run top23 after the ECO stage's first round (tap spread 44.9 ps, insertion 1,057.8 ps, skew 384.2 ps) |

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
and the placement check (each with its negative case).

The bench check runs the twelve runs of `design.json`. The regression runs
below stand in three `[[extra_bench]]` tables of `signoff/d2d_adapter.toml`,
which the sign-off command runs under its coverage and mutant checks, so
`make test` runs them too. The slice's configuration carries the same runs
and `startup` for its own coverage and mutant checks. Each run that comes
with a mend failed on the RTL before it. `ack_aged_row +held=row0`,
`epoch_wrap_held_flit +hold=transit`, `resend_back_to_back` and
`resend_skips_acked` were written against a listed weakness or a surviving
mutant, and the RTL passes them as it stands.

| Run | Rule (specification section) | What it checks |
|---|---|---|
| `rx_dropped_row +dropped=nop`, `+dropped=gap` | 5.1, 5.2 | a NOP or a gap-dropped flit whose verdict meets the delivery of the held flit |
| `retry_rewind_lap` | 4.1, 6.2 | a rewind whose entry retired and was allocated again resends in entry order |
| `retry_acked_resend` | 15 (M10) | an entry acknowledged during its resend is not started again |
| `replay_short_timeout` | 6.4 | the replay goes on at TIMEOUT 16 after module outages |
| `ack_stale`, `ack_old_session` | 3.2, 6.1 | an old acknowledge from a long PHY stall or an ended session is not applied |
| `freeze_queued_rows` | 6.4, 6.6 | the PROPOSE and the quiet time wait for rows still queued at RDI |
| `state_blip` | interface 2.4 | a one-cycle state excursion ends the flit at both ends |
| `propose_cross` | 6.3 | crossing PROPOSE messages settle on a map |
| `startup_resend` | 6.6 | a start-up PROPOSE resent across the CONFIRM clears nothing of the new session |
| `startup_ack_hold` | 5.1, 6.6 | an acknowledge that falls in the start-up hold still retires the flit |
| `sb_credit_late_reset`, `sb_credit_reset_mid` | 7 | each side holds four credits and the exchange stops after resets in either order |
| `window_full_loop` | 4.2, 14.2 | DEPTH x N flits beyond the acknowledge and full rate at a loop of 144 cycles |
| `ack_aged_row +held=row0`, `+held=row7` | 3.2, 6.1 | a remote NOP held after row 0, or with row 7 alone waiting, stops the remote's deliveries 56 numbers past its acknowledge until it goes on, and no flit is taken beyond DEPTH x N past the remote's delivery |
| `ack_row7_wait +side=remote`, `+side=adapter` | 3.2, 6.1; interface 2.4 | a row 7 held at RDI for 320 to 680 cycles, on either side, reaches the far end with an acknowledge less than 64 behind its sender's, and every flit is delivered |
| `ack_row7_wait +side=adapter +during=fail`, `+during=reset` | 5.3, 6.1, 6.3, 6.6 | a module failure or a remote reset while the adapter's acknowledge is held for its waiting row 7 settles, and the link goes on |
| `resend_back_to_back` | 4.3, 6.2 | with the PHY always ready, a resend starts in the cycle after the row 7 of the flit in progress (slice mutant 105) |
| `resend_skips_acked` | 4.3 | a module whose held resend ends after its next entries are acknowledged begins the lost flit next, not a NOP (slice mutant 110) |
| `epoch_wrap_held_flit +hold=transit` | 6.5; interface 2.4 | with link A's rows at the PHY's longest transit and modules failing every 10 cycles, a flit that arrives in its own epoch after four re-stripes is delivered once and in order |
| `quiet_transit_flit` | 6.6; interface 2.4 | with every row at the PHY's longest transit each way, no data flit sent before a reset of the adapter or of the remote, or before the learning of it, reaches a receiver after its clear |
| `landing_long_loop` | 4.2, 5.1 | at loops of about 168 and 232 cycles with bit errors, a flit that arrives whole and in order with DEPTH - 1 flits stored, behind a flit whose verdict will not accept it, is stored |
| `resend_skips_two_acked`, `+hold=30` | 4.3 | when two entries after a held resend are acknowledged together a few cycles before it ends, the slice begins the lost flit, not a NOP |

The following run is in the testbench but in no extra bench, because it
fails. It gives the PHY an input beyond the bound of section 2.4 of the
interface specification, on which the design relies: a row held in the PHY
longer than its longest transit. It is run by the bench's program, which
the sign-off command builds as `bench/obj/bench` in its output folder, with
`+test=NAME` and the plusargs shown.

| Run | Rule (specification section) | Failure |
|---|---|---|
| `epoch_wrap_held_flit`, `+toward=remote` | 6.5; interface 2.4 | a remote flit held in the PHY for 1,557 cycles over 20 re-stripes is delivered in place of the new flit of its number and epoch, and toward the remote the adapter's flit held for 7,519 cycles over 56 re-stripes is taken likewise |

| Target | What it does |
|---|---|
| `make slice-place`, `make top-place` | flow of one level up to placement |
| `make slice-cts`, `slice-route`, `slice-eco`, `slice-final` (`top-` alike) | the stages after placement: clock tree, route, ECO on the routed database, fill and extraction, GDS; the slice's marker stage (`slice-marker`, `flow/eco_marker.tcl`) routes again a net that the ECO stage leaves shorted into an SRAM's pin edge, under an M5 blockage over that edge, and fails on any marker left; its patch stage (`slice-patch`, `flow/eco_patch.tcl`) buffers any input port that meets logic bare, puts a delay cell in front of any pin under the hold margin (the RDI hold allowance in front of the flops behind the RDI inputs is set to 0 ps), and routes in sessions of its own, each of which lays again the net of a pin that the router found without an access point; `ROUTE_ALLOW_OVERFLOW=1` and `ROUTE_ALLOW_DRC=1` let a route go on past overflow or router violations; the top routes in two stages, `top-grt` (`flow/grt_top.tcl`, global route without repair) and `top-route` (`flow/route_top.tcl`, `TOP_DR_PASSES` detailed passes, default 10), and its ECO stage (`top-eco`, `flow/eco_top.tcl`) extracts the route, buffers each port that meets logic bare or far from its driver, splits clock nets at slow loads, repairs slew and setup, puts hold delay cells in front of single load pins where setup bears them, and routes the changed nets again, in two rounds (about 110 minutes at 8 threads); `slice-views` also writes the slice's typical-corner Liberty, which only the top's sign-off reads |
| `make slice-synth DEPTH=8` | trial synthesis at another buffer depth |
| `make model` | the protocol models (outside CI; about 20 minutes) |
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

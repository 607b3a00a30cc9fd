# Huntly-UCM matcher slice

`ucm_slice` is the hostname and URL category matcher slice of a secure web
gateway chip. It builds a key from each request's hostname and path, walks
the hot top of a category trie held in eight on-chip node banks, and returns
the category and action of the deepest matching rule, or a continuation
pointer into the chip's DRAM trie. It is one flat level in ASAP7 at
937.5 MHz, with 12 SRAM macros and six walk pipes.

![Routed layout of run full2](runs/full2_routed.png)

Routed layout of run full2, drawn from its GDS by `scripts/gds_picture.py`
with only the top cell's own shapes: M2 blue (mostly the rails of the
standard-cell rows), M3 green, M4 orange, M5 red, M6 purple and M7 cyan.
The white areas striped by the M4 and M6 grid are the twelve SRAM macros,
eight node banks and key stores along the north and south edges and the
two tables in the central band, where most signal wiring runs. The four M7
feedthrough bands hold no shape of the slice.

## Targets and measured results

The table below gives each target of the specification against its measured
figure and the run that gave it. Layout and timing figures are from run
full2 (`runs/full2.rst`) unless the row names run full1: full1's placement
with the scan port buffers of commit c54e1aa, the clock tree of commit
8bbd6d5, global routing with the layer adjustments of commit a991e75, and
detailed routing, fill and GDS with the committed stage scripts, signed off
by `signoff run` with the configuration of commit 4976d2c, its files
pointed at full2's database. Function figures are from the same sign-off run.
Figures marked closure2 are the closure stage's own extraction of its
routed result on full2 (`runs/closure2.rst`), with the stage scripts of
commit 9ce349c (8 threads, 14 for the routing session); they have not been
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, sustained workload | at least 4.5 node steps per cycle, 0.75 per pipe | 5.026 per cycle, 0.838 per pipe, on the RTL and on full2's final netlist from four starts | bench `workload`, signoff gatesim |
| Rate with 65 to 96-byte paths | 0.75 per pipe | 4.95 per cycle, 0.825 per pipe (RTL and final netlist) | bench `longpath` |
| Hostname rate | one 32-byte hostname per 15 cycles | 11.62 cycles per request (hits and misses) | bench `workload` |
| Loop latency | at most 6 cycles per step | 6.000 cycles per step | bench `latency` |
| Size | about 50,000 cells (estimate), corrected in the plan to 63,182 logic cells at 6 walk pipes | 63,182 logic cells, 70,053 after synthesis, 84,219 standard cells routed (full1: 90,832; taps and fill left out) | place2, full2 |
| Walk pipes | 4 to 8 | 6, the fewest that meet 4.5 steps per cycle (5 pipes: 4.41) | synth_pipes |
| Core clock 937.5 MHz, func at SS | WNS 0 | -39.3 ps, TNS -678.7 ps, 42 endpoints (full2 sign-off); after the closure stage, routed: -23.4 ps, TNS -440.3 ps, 40 endpoints in the stage's own extraction, not yet signed off | full2, signoff slack; closure2 |
| Hold at every corner | met, 5 ps uncertainty | -0.2 ps at TT (one `clk` to `lite_clk` path), -7.5 ps at FF (3 key-store write-data endpoints) (full2 sign-off); after the closure stage, routed: -9.4 ps at FF, 5 endpoints, in its own extraction | full2, signoff slack; closure2 |
| Max transition | 120 ps (90 ps in the ECO revision) | 29 pins over at SS, worst 146.9 ps, on the clock nets of the widest clock gate's leaves (full2 sign-off); none over 120 ps after the closure stage's clock splits and routing, in its own extraction (49 data nets over 90 ps) | full2, signoff electrical; closure2 |
| Clock slew and port skew | signoff's clock limits | clock slew passes at TT in both modes (full1: 50 pins over 60 ps); one port register, `u_result_unit.beat_truncated`, 59.5 ps after the mean at SS against 53.3 ps (full2 sign-off); the closure stage moved it one buffer earlier, 47.7 ps at most at its estimate, not signed off | full2, signoff clocks; closure2 |
| Port budgets | 430, 530 and 1,070 ps | from the mean clock arrival after the tree; sdc and constrained pass | full2, signoff |
| Outline | 1.6:1 at 46% starting utilization | 1.6017 at 46.00% (357.210 x 224.640 um die) | full2, `make check-floorplan-final` |
| M7 reservation | a third of the tracks free, in four bands | 1,838 of 5,514 tracks free, nothing on M7 inside the bands | full2, `scripts/check_layout.py` |
| SLVT cells | under 28% | 7.67% | full2, `scripts/check_layout.py` |
| Hold buffers | under 10% of cell area | 1.97% (3,091 buffers; full1: 5.27%) | full2, `scripts/check_layout.py` |
| Clock skew and insertion at SS | under 40 ps, about 300 ps | 93.2 ps, latest 424.8 ps, mean 363.0 ps (full1: 149.6 and 500.3 ps); after the closure stage's clock splits, routed: 106.3 ps, latest 435.2 ps, and one port register (`g_pipe[4].u_pipe.step_valid`) 65.9 ps from the mean | full2, closure2, `scripts/clock_targets.tcl` |
| ECO candidates (review R9) | under 1,000 nets over 90 ps and hold endpoints under 10 ps | 323 data nets and 4 clock nets over 90 ps, 401 hold endpoints under 10 ps at FF (69 under 5 ps), 724 in all (full1: 2,502); after the closure stage, routed: 49 data nets and no clock net over 90 ps, 32 hold endpoints under 5 ps, 286 in all | full2, closure2, `scripts/eco_candidates.tcl` |
| Routing and DRC | no overflow, no DRC | no global-route overflow; detailed routing ended with 0 violations and no antenna violation; signoff drc 0 in 166 of 828 windows, routing passes | full2, signoff drc |
| Power | reported | 79.4 mW at TT on the workload (full1: 84.2 mW) | full2, signoff power |
| Static IR drop | within 2% per rail | VDD 1.23%, VSS 1.17% | full2, signoff ir |
| LVS | clean | passes (metal traced to the cells' pins; the kit has no device deck) | full2, signoff lvs |
| Equivalence | final netlist equals synthesis and RTL | equiv and rtl pass (10 of 36,823 points by 20,000 random cycles) | full2, signoff |
| Scan | 8 chains, balanced, one domain each | 7 x 1,591 or 1,592 `clk` flip-flops, 386 `lite_clk`, stitched again by clock leaf after the tree; shift simulation passes on the final netlist | full2, `make scan-shift-final` |
| Coverage | 90% of lines and branches | 100% lines, 99.76% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 17 of 20 (85.0%) | full2, signoff mutants |
| Four-state simulation | no unknown control output after reset | passes on the RTL and the final netlist, 3,102 cycles | full2, `make four-state-netlist` |
| ECO revision | 10 ps hold, 90 ps transition, 4% of instances | written, not run from a closed base: the closure stage's ECO variant (`make closure-eco`), its SDC (`flow/ucm_slice_eco.sdc`) and its sign-off configuration (`signoff/ucm_slice_eco.toml`, with the frozen base and the 4% goal). At the stage's estimate from full2's routed database, 2,114 cells (2.51%) change for +0.2 ps setup and +2.0 ps hold at FF. No ECO database exists, so its sign-off and own checks have not run | closure1, full2 |

## Status

The slice is not signed off. Run full2 went from the clock tree to GDS with
the tree built from the clock-gate population (the scan chains stitched
again by clock leaf after it) and with less global-route capacity on M2
and M3. Detailed routing took 1 h 22 min on 14 threads with no violation,
against full1's 3 h 17 min, and the flow's stages from the tree to GDS took
2 h 30 min against full1's 5 h 22 min.

The full sign-off of full2 (`signoff run`, both modes, every corner, with
`--record`; its figures are in `runs/signoff.csv`) gave SIGNOFF FAIL. 25
checks passed. Slack, clocks and electrical are open, as rows of
`signoff/pending`: setup at SS (-39.3 ps), hold (-0.2 ps at TT, -7.5 ps at
FF), slew (29 pins at SS, on clock nets under the widest clock gate) and
the skew of one port register at SS (59.5 ps against 53.3 ps). The record
check failed only because the pending list still held a row for it, which
is now removed.

Run closure2 took the base revision's closure stage through detailed
routing for the first time, on full2's routed database (`runs/closure2.rst`).
The stage first splits clock nets whose far loads pass 85 ps at SS (eight
`BUFx16f`) and moves the late port register one buffer earlier, then
repairs (753 cells changed, 0.89%), and routes only the 1,500 touched nets
and 1,529 nets over changed cells while every other routed net is held as
fixed special wires. Routing reached 0 violations in 25 minutes on 14
threads at 25.9 GB, against over an hour and about 40 GB that never
finished (run closure1). The router had crashed twice while writing its
result; clearing each pin's preferred access points before routing cured
it. The stage's own extraction of the routed result reads no pin over
120 ps, but setup -23.4 ps at SS and hold -9.4 ps at FF, in the two pipes
whose clock nets were split and repaired on placement estimates. The
result has not been through the final report, GDS and sign-off; the next
step is a second closure round on it without clock edits.

The CI trial of commit 931f90d on a clean clone with an empty HOME passed
in 30 minutes at a lower priority beside a detailed routing run; that of
fef10f4 passed in 25 minutes, and those of 4af5567, ad9c265 and 03efafe
took 28, 38 and 51 minutes, against the aim of 20 minutes
(`runs/ci_time.rst`). Later commits change only the closure stage, which CI
does not run, and documents.

RTL freeze: the RTL is frozen at the `rtl/` folder of commit 65ce84e, with a
die of 357.210 x 224.640 um (80,243.6 um2) and a core of 352.890 x 220.320 um
(77,748.7 um2), as the specification's section 7.1 records. Later RTL
changes need a reason from a report, a review or a failing test.

- Closed: the specification, interface specification and design review
  table; the full RTL; the reference model and eleven generated cases; the
  testbench (twelve runs) with coverage and mutants in CI; the four-state
  simulation on the RTL and the final netlist; constraints for both modes;
  the flow from synthesis to GDS with the designed floorplan, pins, M7
  bands, grid, scan swap, scan chains with a buffer beside each scan port
  and stitched again by clock leaf after the tree, the clock tree built
  from the clock-gate population with its own SRAM clock branches and
  branch padding; global routing with no overflow and detailed routing in
  1 h 22 min with no violation; the chain checks and the scan shift
  simulation on the placed, tree-stage and final netlists; the
  sustained-workload rate on the final netlist; the ECO candidate count of
  review R9 (724 against 1,000); the hand-off views target and its checks
  (`make views`, `make check-views`, tried on full1); the project's own
  checks of the routed targets, each seen to fail on a broken input.
- Open, in `signoff/pending`: setup at SS (-39.3 ps in full2's sign-off,
  -23.4 ps after the closure stage's routing) and hold (-7.5 ps at FF,
  -9.4 ps after it); 29 clock-net pins over the slew limit under the widest
  clock gates in full2's sign-off (none in the closure stage's routed
  result, not yet signed off); one port register's skew
  (`u_result_unit.beat_truncated`, 59.5 ps after the mean at SS in the
  sign-off, moved earlier by the closure stage); clock skew (93.2 ps) and insertion delay (424.8 ps) against the
  plan's budget; the clock-port skew that full1's views allow; the ECO
  revision, whose stage, SDC and configuration exist but which has not run
  from a closed base, and whose 90 ps limit also binds the frozen clock tree (83 pins
  over it on full1).
- Weaknesses found and not yet acted on: the closure stage repairs timing
  on placement estimates of the clock nets it has just split, and routing
  then misses by up to 23.4 ps (run closure2); a CI trial takes 25 to 38 minutes, not 20; `make signoff`
  with both revisions has not been timed; from the stage times measured
  (about 3 h 10 min to GDS, a closure stage of about 45 min on 14 routing
  threads and 15 min of final report and GDS for each revision, and a
  sign-off of 44 min for each) it would take about 6 h 30 min.
- Not measurable at the ports, so not reported: key-store occupancy and the
  longest refill wait (design review R1), and the rate at 8 pipes, since the
  bench may not override parameters.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, unit interfaces, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and trie builder |
| `tests/` | case generator, generated cases in `tests/cases/`, model tests, checker tests |
| `flow/` | constraints, OpenROAD-flow-scripts configuration, floorplan, pins, grid and scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, Icarus Verilog 13, KLayout, Python 3.11 and GNU
make.

## Commands

The test command, which CI runs:

    make ci

It runs the model tests and the case check, `signoff run --only
lock,design,bench,mutants,coverage`, the four-state simulation and its
failing case, the flow through global and detailed placement with the scan
chains, the floorplan and chain check and its failing cases, the scan shift
simulation and its failing cases, and `signoff run --early` on the placed
database. The flow stages fail on an unmatched constraint, an unconstrained
endpoint (check_setup after global placement), an illegal placement and a
supply that the grid leaves unconnected, and the unmatched-constraint grep
is seen to refuse a timer log with a missing port and pin. CI uses six
threads at any time: the function checks run on two beside the flow on four, and the early
sign-off on two beside the other checks of the placed database. The flow
stages in CI skip their stage reports, which leaves every stage database
the same.

The later stages run as `make cts`, `make grt`, `make route`, `make finish`
and `make gds`, each from the saved database of the stage before. On the
clock-tree stage's database, `make clock-targets-cts` reads skew, insertion,
clock-pin slew and port registers at SS and TT, and `make check-floorplan-cts`
and `make scan-shift-cts` (with their `-fails` cases) check the chains as
stitched after the tree; `make clock-gates` reports the gates' fanout and
spread on the placed database.

The closure stage repairs slew, setup and hold on the routed database and
routes again only the nets it touched, as a flow variant of its own beside
the base: `make closure` for the base revision and `make closure-eco` for
the ECO revision, with its own SDC and a 4% cap on changed cells. It runs
in three sessions: `flow/closure.tcl` (in the base revision, clock edits on
the routed tree first; then repair, placement of the changed cells,
incremental global routing, and the untouched routed nets held as fixed
special wires), `flow/closure_route.tcl` (detailed routing alone) and
`flow/closure_finish.tcl` (the held nets' own wires back, routing checks,
fill, extraction and figures), then the flow's final report and GDS on its
`6_1_fill.odb`. `make closure-stage CLOSURE_ROUTE=0` stops after repair and
the change count, and `make closure-fails` shows the stage refusing a
missing database and a broken cap. Its detailed routing ran to 0
violations in 25 minutes on 14 threads at 25.9 GB (run closure2), after the
routing session clears each pin's preferred access points, without which
the router crashed while writing its result. `CLOSURE_CORES` sets its
threads (8 by default; run closure2 routed with 14).
Detailed routing runs on 14 threads
(`ROUTE_CORES`), the other stages on 8. The routed picture comes from `$PYTHON_EXE scripts/gds_picture.py GDS PNG`.
`make signoff` runs the whole flow from a clean checkout to GDS, then
`make closure` and `make closure-eco`, and signs off both revisions, each
with `--record` into its own folder: the base revision's closed database
with `signoff/ucm_slice.toml` and the ECO revision's with
`signoff/ucm_slice_eco.toml`. The project's own checks run on each
revision's database (`check-floorplan-final`, `netlist-scan-shift`,
`check-layout`, `clock-targets`, `eco-candidates` and `netlist-four-state`,
with `CHECK_VARIANT` naming the flow variant), and the global-route usage
and the failing cases run once. The target fails if any of them failed.
`make signoff-base-checks` and `make signoff-eco-checks` sign off and check
one revision on its existing database, and fail if there is none.
`build/` holds every result and is not committed.

`make views` writes the hand-off views of a revision (GDS, LEF, Liberty per
mode and corner, netlist, SPEF and the mode SDCs) with a copy of its routed
database to `build/views/REVISION`. `make check-views` reads them back, and
`make check-views-fails` refuses broken copies. The integration notes,
section 6, describe the views and their figures for run full1.

# Huntly-UCM matcher slice

`ucm_slice` is the hostname and URL category matcher slice of a secure web
gateway chip. It builds a key from each request's hostname and path, walks
the hot top of a category trie held in eight on-chip node banks, and returns
the category and action of the deepest matching rule, or a continuation
pointer into the chip's DRAM trie. It is one flat level in ASAP7 at
937.5 MHz, with 12 SRAM macros and six walk pipes.

![Routed layout of run closure6](runs/closure6_routed.png)

Routed layout of run closure6, the base revision's last closure round,
drawn from its GDS by `scripts/gds_picture.py` with only the top cell's own
shapes: M2 blue (mostly the rails of the standard-cell rows), M3 green, M4
orange, M5 red, M6 purple and M7 cyan. The white areas striped by the M4
and M6 grid are the twelve SRAM macros, eight node banks and key stores
along the north and south edges and the two tables in the central band,
where most signal wiring runs, largely on M4. The four M7 feedthrough
bands hold no shape of the slice.

## Targets and measured results

The table below gives each target of the specification against its measured
figure for the base revision and the ECO revision, and the run that gave
it. The base revision's database is the fourth and last closure round of
run closure6 (`runs/closure6.rst`, stage scripts of commit 1134850), signed
off by `signoff run` with `--record` (SIGNOFF OPEN, not signed off);
figures marked closure6 come from that sign-off or from the project's own
checks of the same database. Figures marked closure3 are from the full
sign-off of run closure3, the same second round without the router's
patches (`runs/closure3.rst`). Rows that name run full2 are from the
flow's own routed database before the closure stage (`runs/full2.rst`).
The ECO revision has not been routed or signed off: its figures are the
stage's estimate after repair on run closure6's third round (run eco2,
`runs/eco1.rst`).

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Lookup rate, sustained workload | at least 4.5 node steps per cycle, 0.75 per pipe | 5.026 per cycle, 0.838 per pipe, on the RTL and on the final netlist from four starts | not run | bench `workload`, closure6 signoff gatesim |
| Rate with 65 to 96-byte paths | 0.75 per pipe | 4.95 per cycle, 0.825 per pipe (RTL and final netlist) | not run | bench `longpath`, closure6 |
| Hostname rate | one 32-byte hostname per 15 cycles | 11.62 cycles per request | not run | bench `workload` |
| Loop latency | at most 6 cycles per step | 6.000 cycles per step | same RTL | bench `latency` |
| Size | about 50,000 cells (estimate), corrected in the plan to 63,182 logic cells at 6 walk pipes | 63,182 logic cells, 70,053 after synthesis, 84,987 standard cells routed (closure6; taps and fill left out) | 1,657 cells inserted at the estimate (eco2) | place2, closure6 |
| Walk pipes | 4 to 8 | 6, the fewest that meet 4.5 steps per cycle (5 pipes: 4.41) | same RTL | synth_pipes |
| Core clock 937.5 MHz at SS | WNS 0 in both modes | func -1.9 ps at 1 endpoint (`u_end.end_context[1]` to `end_pointer[13]`), shift met (closure3: -16.5 ps at 17 endpoints) | +10.8 ps at the estimate, not routed | closure6 signoff slack |
| Hold at every corner | met, 5 ps uncertainty (10 ps in the ECO revision) | met at every corner in both modes (closure3: -6.1 ps at FF at 1 endpoint) | +2.0 ps at FF with 10 ps of uncertainty, at the estimate | closure6 signoff slack |
| Max transition | 120 ps (90 ps on data nets in the ECO revision) | passes at every corner, 2 data nets over 90 ps at SS | no data net over 90 ps at SS, at the estimate | closure6 signoff electrical |
| Clock slew and port skew | signoff's clock limits | pass; port registers at most 33.2 ps from the `clk` mean (53.3 ps allowed) | frozen tree | closure6 signoff clocks, `scripts/clock_targets.tcl` |
| Port budgets | 430, 530 and 1,070 ps | from the mean clock arrival after the tree; sdc and constrained pass | same SDC budgets | closure6 signoff |
| Outline | 1.6:1 at 46% starting utilization | 1.6017 at 46.00% (357.210 x 224.640 um die) | frozen | closure6, `make check-floorplan-final` |
| M7 reservation | a third of the tracks free, in four bands | 1,838 of 5,514 tracks free, nothing on M7 inside the bands | frozen | closure6, `scripts/check_layout.py` |
| SLVT cells | under 28% | 7.92% | not measured | closure6, `scripts/check_layout.py` |
| Hold buffers | under 10% of cell area | 2.11% of standard-cell area | not measured | closure6, `scripts/check_layout.py` |
| Clock skew and insertion at SS | under 40 ps, about 300 ps | 102.2 ps, latest 433.8 ps, mean 371.4 ps | frozen tree | closure6, `scripts/clock_targets.tcl` |
| ECO candidates (review R9) | under 1,000 | 2 data nets over 90 ps, no clock net, no hold endpoint under 5 ps and 190 under 10 ps at FF, 192 in all (closure3: 214) | | closure6, `scripts/eco_candidates.tcl` |
| ECO changes | at most 4% of standard cells | | 1,788 cells (2.10% of 84,972; 1,657 inserted, 131 resized, 37 moved, none removed) at the estimate (eco2); 1,817 (2.14%) on closure4 (eco1) | eco1, eco2 |
| Routing and DRC | no overflow, no DRC | the router's own count is 0 in every round; closure3's sign-off failed routing and drc because extraction had removed every router patch (29,771 M2 min-area and 45,603 V1 enclosure misses); closure6 keeps the patches, and its sign-off finds 556 corner-spacing and end-of-line misses in routing and 98 spacing misses in drc, beside held nets whose patches the router did not see; with the held patches of commit 01c53f8 a second round caused none of its own (patch_check: all 373 misses come from the first round, which ran without them), and the rounds must run again | not run | closure3, closure6 signoff routing, drc |
| Power | reported | 79.5 mW at TT on the workload (59.7 mW in the SRAMs) | not run | closure6 signoff power |
| Static IR drop | within 2% per rail | VDD 1.23%, VSS 1.17% | grid frozen | closure6 signoff ir |
| LVS | clean | the GDS holds every database shape, but one short (`_032028_` to `net45300`) between a rerouted and a held net (closure3: 11 GDS wire ends missing); metal traced to the cells' pins, since the kit has no device deck | not run | closure6 signoff lvs |
| Equivalence | final netlist equals synthesis and RTL | equiv and rtl pass | not run | closure6 signoff |
| Scan | 8 chains, balanced, one domain each | 7 x 1,591 or 1,592 `clk` flip-flops, 386 `lite_clk`; chains and floorplan checked and shift simulation passes on the final netlist | not run | closure6, `make check-floorplan-final netlist-scan-shift` |
| Coverage | 90% of lines and branches | 100% lines, 99.76% branches | same RTL | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85.0%) | same RTL | closure6 signoff mutants |
| Four-state simulation | no unknown control output after reset | passes on the RTL and the final netlist, 3,102 cycles | not run | closure6, `make netlist-four-state` |

## Status

Neither revision is signed off, and release 1.0 is not declared.

The base revision's closure stage runs in four rounds on the flow's routed
database (`make closure`). The first splits clock nets whose far loads
pass 85 ps at SS and moves a late port register; the second repairs with
every clock net extracted and moves the port register that the routed
tree left late; the third and fourth change no clock net, time the nets
they change with wire estimates scaled by 1.25 and keep 10 ps of setup
margin. Each round routes only the nets it touched and the nets over its
changed cells, while every other routed net is held as fixed special
wires. Run closure6 ran all four from run full2 in 2 h 8 min on 14
routing threads.

Run closure6's last round was signed off with `--record`: SIGNOFF OPEN,
24 checks passed, and slack, routing, drc and lvs open under their pending
rows (`runs/closure6.rst`). Hold, slew, clocks, IR drop, power, mutants,
equivalence and the workload on the final netlist pass. Setup misses by
1.9 ps at one endpoint, on the end unit's long net that each round has
buffered again and that the routed wires keep slower than the estimate.
The router's patches are kept, where run closure3 had lost them, but the
held nets' special wires did not carry their patches, so routing shows
556 spacing and end-of-line misses, drc 98 and lvs one short beside held
nets. The repair session now adds the held patches (commit 01c53f8); a
second round with it caused none of its own (variant `patch_check`:
all 373 of its misses name a net that the first round routed again
without them), so the four rounds must run again with it.

The ECO revision's stage repaired run closure6's third round (run eco2,
2.10% of the cells at its estimate), and its routing was stopped by the
machine's out-of-memory killer beside the base's sign-off; no ECO
database, view or sign-off exists.

- Closed: the specification, interface specification and design review
  table; the full RTL; the reference model and generated cases; the
  testbench with coverage and mutants in CI; the four-state simulation;
  constraints for both modes; the flow from synthesis to GDS with the
  designed floorplan, pins, M7 bands, grid, scan and clock tree; the
  closure stage's repair, held-wire routing and result sessions; electrical
  and clock checks of the base revision in the sign-off (run closure6);
  the sustained-workload rate on the final netlist; the ECO candidate
  count of review R9 (192 against 1,000); the hand-off views target and
  its checks, which pass on the base revision's views of run closure6.
- Open, in `signoff/pending`: setup of the base revision (-1.9 ps at one
  endpoint in run closure6's sign-off), its routing, drc and lvs
  (patches beside held nets), clock skew (102.2 ps) and insertion
  (433.8 ps) against the plan's budget, the clock-port skew that run
  full1's views allow, and the ECO revision with its views, sign-off and
  release.
- Weaknesses found and not yet acted on: the end unit's driver and load
  stand 59 um apart, and repair cannot close that path reliably; the
  closure rounds' scripts must not be edited while a round runs, since the
  flow reads a script as it goes (one round was lost to it); `make signoff`
  with both revisions has not been run or timed from a clean checkout
  (about 3 h 10 min to GDS, 2 h 10 min for the four closure rounds,
  40 minutes for the ECO and about an hour of sign-off for each revision,
  so about 8 hours); a CI trial takes 25 to 38 minutes, not 20.
- Not measurable at the ports, so not reported: key-store occupancy and the
  longest refill wait (design review R1), and the rate at 8 pipes, since the
  bench may not override parameters.

RTL freeze: the RTL is frozen at the `rtl/` folder of commit 65ce84e, with a
die of 357.210 x 224.640 um (80,243.6 um2) and a core of 352.890 x 220.320 um
(77,748.7 um2), as the specification's section 7.1 records.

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
routes again only the nets it touched, as flow variants beside the base:
`make closure` for the base revision, in four rounds (variants
`closure_tree`, `closure_ports`, `closure_wires` and `closure`, the last
being the base revision), and `make closure-eco` for the ECO revision, one
round with its own SDC and a 4% cap on changed cells. Each round runs in
three sessions: `flow/closure.tcl` (clock edits where the round allows
them, repair, placement of the changed cells, incremental global routing,
and the untouched routed nets held as fixed special wires),
`flow/closure_route.tcl` (detailed routing alone) and
`flow/closure_finish.tcl` (the held nets' own wires back, routing checks,
fill, the database, then extraction and figures). The flow's final report
and GDS then run on the last round's `6_1_fill.odb`. Each routed net keeps
its own wire through the repair session's extractions, since extraction
drops the router's patches, and each held net carries its patches as
special wires, so that the router keeps its new wires clear of them. The
fourth round first delays the capture clock of flip-flops short of setup
whose own paths have room (capture delays, one `BUFx4` per leaf net; the
end unit's `end_pointer` registers). `make closure-stage CLOSURE_ROUTE=0` stops
after repair and the change count, and `make closure-fails` shows the
stage refusing a missing database and a broken cap. A round's detailed
routing took 6 to 30 minutes on 14 threads at 12 to 26 GB (runs closure2
to closure7), and the ECO's about 45 minutes on 8 threads at 27 GB (run
eco3), so no other large job should run beside an ECO routing. `CLOSURE_CORES` sets its threads (8 by default; the runs
used 14).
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

`make views REVISION=base` (or `eco`) writes the hand-off views of a
revision (GDS, LEF, Liberty per mode and corner, netlist, SPEF and the mode
SDCs) from the variant `closure` (or `eco`) with a copy of its routed
database to `build/views/REVISION`, and `make views-revisions` builds and
checks both. `make check-views` reads them back, and `make
check-views-fails` refuses broken copies. The integration notes, section
6, describe the views and their figures for run full1.

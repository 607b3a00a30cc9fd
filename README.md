# Huntly-UCM matcher slice

`ucm_slice` is the hostname and URL category matcher slice of a secure web
gateway chip. It builds a key from each request's hostname and path, walks
the hot top of a category trie held in eight on-chip node banks, and returns
the category and action of the deepest matching rule, or a continuation
pointer into the chip's DRAM trie. It is one flat level in ASAP7 at
937.5 MHz, with 12 SRAM macros and six walk pipes.

![Routed layout of run closure7](runs/closure7_routed.png)

Routed layout of run closure7, the base revision's final closure round,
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
run closure7 (`runs/closure7.rst`, stage scripts of commit 7d0923c), and
its full sign-off with `--record` gave SIGNOFF PASS (28 checks passed, none
open); figures marked closure7 come from that sign-off or from the
project's own checks of the same database. The ECO revision's database is
the fifth round of run eco5 (`runs/eco5.rst`, the ECO stage on run
closure7's database, last round with the scripts of commit 5b09cb4), and
its full sign-off with `--record` gave SIGNOFF PASS (29 checks passed, none
open); figures marked eco5 come from that sign-off or from the project's
own checks. Rows that name run full2 are from the flow's own routed
database before the closure stage (`runs/full2.rst`).

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Lookup rate, sustained workload | at least 4.5 node steps per cycle, 0.75 per pipe | 5.026 per cycle, 0.838 per pipe, on the RTL and on the final netlist from four starts | 5.026 per cycle, 0.838 per pipe, on the final netlist from four starts | bench `workload`, closure7 and eco5 signoff gatesim |
| Rate with 65 to 96-byte paths | 0.75 per pipe | 4.95 per cycle, 0.825 per pipe (RTL and final netlist) | 4.95 per cycle, 0.825 per pipe (final netlist) | bench `longpath`, closure7, eco5 |
| Hostname rate | one 32-byte hostname per 15 cycles | 11.62 cycles per request | same RTL | bench `workload` |
| Loop latency | at most 6 cycles per step | 6.000 cycles per step | same RTL | bench `latency` |
| Size | about 50,000 cells (estimate), corrected in the plan to 63,182 logic cells at 6 walk pipes | 63,182 logic cells, 70,053 after synthesis, 85,009 standard cells routed (taps and fill left out) | 85,560 standard cells routed | place2, closure7, eco5 |
| Walk pipes | 4 to 8 | 6, the fewest that meet 4.5 steps per cycle (5 pipes: 4.41) | same RTL | synth_pipes |
| Core clock 937.5 MHz at SS | WNS 0 in both modes | met in both modes, +8.3 ps in func (shift +662.2 ps) | met in both modes, +2.3 ps in func (`u_end.end_context[0]` to `end_depth[3]`; shift +661.3 ps) | closure7, eco5 signoff slack |
| Hold at every corner | met, 5 ps uncertainty (10 ps in the ECO revision) | met at every corner in both modes, +4.3 ps at FF | met at every corner in both modes with 10 ps, +0.7 ps at FF | closure7, eco5 signoff slack |
| Max transition | 120 ps (90 ps on data nets in the ECO revision) | passes at every corner; 4 data nets over 90 ps at SS | passes at every corner with 90 ps; worst 86.9 ps at SS (`_105585_/B1`) | closure7, eco5 signoff electrical |
| Clock slew and port skew | signoff's clock limits | pass; port registers at most 31.9 ps from the `clk` mean (53.3 ps allowed) | pass, tree frozen (frozen check passes); port registers at most 32.8 ps from the `clk` mean | closure7, eco5 signoff clocks, `scripts/clock_targets.tcl` |
| Port budgets | 430, 530 and 1,070 ps | from the mean clock arrival after the tree; sdc and constrained pass | same budgets; sdc and constrained pass | closure7, eco5 signoff |
| Outline | 1.6:1 at 46% starting utilization | 1.6017 at 46.00% (357.210 x 224.640 um die) | frozen | closure7, `make check-floorplan-final` |
| M7 reservation | a third of the tracks free, in four bands | 1,838 of 5,514 tracks free, nothing on M7 inside the bands | 1,838 tracks free, nothing in the bands | closure7, eco5, `scripts/check_layout.py` |
| SLVT cells | under 28% | 7.88% | 7.89% | closure7, eco5, `scripts/check_layout.py` |
| Hold buffers | under 10% of cell area | 2.12% of standard-cell area | 2.14% of standard-cell area | closure7, eco5, `scripts/check_layout.py` |
| Clock skew and insertion at SS | under 40 ps, about 300 ps | 103.0 ps, latest 431.7 ps | 103.7 ps, latest 431.8 ps (frozen tree) | closure7, eco5, `scripts/clock_targets.tcl` |
| ECO candidates (review R9) | under 1,000 | 188 (data nets over 90 ps and hold endpoints under 10 ps at FF) | 124 | closure7, eco5, `scripts/eco_candidates.tcl` |
| ECO changes | at most 4% of standard cells | | 565 cells (0.66%; 551 added, 11 resized, 3 moved, none removed); the sign-off's frozen check and change goal pass | eco5 signoff frozen, goals |
| Routing and DRC | no overflow, no DRC | routing passes (held nets carry their patches); drc passes (no marker outside the 14 rules that stock blocks break too) | routing and drc pass in the same way | closure7, eco5 signoff routing, drc |
| Power | reported | 79.5 mW at TT on the workload (59.7 mW in the SRAMs) | 79.6 mW at TT on the workload (59.7 mW in the SRAMs) | closure7, eco5 signoff power |
| Static IR drop | within 2% per rail | VDD 1.23%, VSS 1.17% | VDD 1.23%, VSS 1.17% | closure7, eco5 signoff ir |
| LVS | clean | passes; metal traced to the cells' pins, since the kit has no device deck | passes | closure7, eco5 signoff lvs |
| Equivalence | final netlist equals synthesis and RTL | equiv and rtl pass | equiv and rtl pass | closure7, eco5 signoff |
| Scan | 8 chains, balanced, one domain each | 7 x 1,591 or 1,592 `clk` flip-flops, 386 `lite_clk`; chains and floorplan checked and shift simulation passes on the final netlist | chains and floorplan checked, shift simulation passes on the final netlist | closure7, eco5, `make check-floorplan-final netlist-scan-shift` |
| Coverage | 90% of lines and branches | 100% lines, 99.76% branches | same RTL | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85.0%) | same RTL | closure7 signoff mutants |
| Four-state simulation | no unknown control output after reset | passes on the RTL and the final netlist, 3,102 cycles (the first netlist run timed out at 300 s under load; run again alone, 146 s) | passes on the final netlist (138 s) | closure7, eco5, `make netlist-four-state` |

## Status

Release 1.0 stands on the databases of runs closure7 (base revision, stage
scripts of commit 7d0923c, `runs/closure7.rst`) and eco5 (ECO revision,
stage scripts of commit 5b09cb4, `runs/eco5.rst`). Each gave SIGNOFF PASS
with `--record` (base 28 checks, ECO 29, none open) and with `--release`
(29 and 30 checks, figures within 2% of the record); the table above gives
their figures. Neither database was made by one `make signoff` from a
clean checkout: the base rounds ran on run full2's routed database kept in
`build/`, and the ECO's rounds on that result from work trees at the
commits that its record names. Both come from the RTL before commits
2d4b67b and 1ff7af8.

Main's RTL has the context groups' held-request flags (commits 2d4b67b
and 1ff7af8): each group tracks which of its contexts the end unit's offer register and the refill request
register hold, so that no path runs from those registers through every
group and back in one cycle. The ports behave the same cycle by cycle
(port traces of all twelve testbench tests equal before and after), and the
function checks pass with the same figures (`runs/flags1.rst`).

`make signoff` of commit e2859e3 from a clean checkout gave SIGNOFF FAIL in
both revisions on the electrical check. Its worst pins were the inputs of
two leaf buffers of the slot table's record-19 clock gate,
`u_slot_table.g_record[19].u_gate.u_icg_leaf_4/A` and `u_icg_leaf_6/A`, at
209 ps at SS, 199 ps at TT and 194 ps at FF (120 ps allowed in the base
revision; 4 pins over at SS). In the ECO revision 11 pins were over its
90 ps at SS. Three more electrical items failed in each revision; they are
not on record here. The cause, read on run clean8's rebuild of that commit
(`runs/clean8.rst`):
- The gate stands in the channel west of walk bank 5, and two of its six
  leaf buffers stand east of the bank.
- The flow's global route took the net round the bank through the band,
  with 208 um of wire.
- The first base round's clock splits left the net as it was. Its six
  slow leaves formed one group whose centre lay 13.9 um from the gate,
  under the 25 um split distance.

The fixes:
- Commit 292a8a0: a split now takes only the slow loads beyond 25 um of
  their driver, and a buffer whose halfway point lies over a macro goes
  past the macro's edge towards its loads (`flow/clock_splits.tcl`,
  `make clock-splits-test`).
- Commit 073c88b: the second base round, which reads every clock net from
  its routed wires, makes the clock splits too. The ECO keeps the tree,
  and its sign-off reads 90 ps on every pin.

Run clean8's first round at commit 292a8a0 split the record's net. Its
routed result had no clock pin over 120 ps at SS. The two leaves fell from
216 ps to 13.1 ps, and the record's other leaves were at 53.6 ps at most.
One split buffer's input, on pipe 2's context-7 walk gate, routed at
94.1 ps: within the base's 120 ps, over the ECO's 90 ps. Commit 073c88b's
second round splits that net. The first round routed at -10.3 ps of setup
(TNS -13.0 ps) and -5.2 ps of hold at FF, and its rounds go on from there
in the same clone (`runs/clean8.rst`).
The second round, with the split, routed at +3.2 ps of setup and +3.1 ps
of hold at FF, with no clock pin over 85 ps at SS.

The base revision of commit 073c88b is signed off: `signoff run
signoff/ucm_slice.toml --record` on run clean8's base database gave
SIGNOFF PASS (27 checks passed). Its figures: setup +9.8 ps at SS, hold
+3.4 ps at FF, worst slew 93.1 ps at SS (`_071278_/B1`; 120 ps allowed),
register clock pins at most 43.3 ps at TT, port registers within 47.4 ps
of their clock's mean (50.8 ps in the project's own check; 53.3 ps
allowed), IR drop 1.23% on VDD and 1.88% on
VSS, 87,158 standard cells and 80.6 mW. The project's own checks pass
apart from clock skew (132.0 ps), insertion (470.9 ps) and the same skew
read with the SRAM clock pins, which stand in `signoff/pending`; hold
buffers are 2.85% of the standard-cell area, SLVT cells 7.34% and the ECO
candidates 181. This database was not made by one `make signoff`: the
flow's stages are stamped at commit e2859e3 and the first round at
292a8a0 (their files are the same at 073c88b), and the later rounds, the
final report and the sign-off ran in the same clone as their own make
targets at 073c88b (`runs/clean8.rst`).

The ECO revision of commit 073c88b is signed off too: its rounds ran on
that base database in the same clone (1 h 9 min, 417 changed cells over
three rounds; the last two took the third's result), and `signoff run
signoff/ucm_slice_eco.toml --record` gave SIGNOFF PASS (28 checks
passed): setup +7.3 ps at SS, hold +2.0 ps at FF with 10 ps, worst slew
88.8 ps at SS (`place46344/A`; 90 ps allowed), register clock pins at
most 43.3 ps at TT, 0.48% of the standard cells changed, frozen base
unchanged, IR drop 1.89% at most, 80.6 mW. Its own checks pass apart from
the same clock-skew rows (131.6 ps, 470.3 ps); the ECO candidates are 125.
`runs/signoff.csv` holds both sign-offs' recorded figures from run
clean8. The table above still gives release 1.0's figures (runs closure7
and eco5); release 1.0 has not been made again from these databases
(`signoff run --release`, views and rate not run on them).

- Closed: the specification, interface specification and design review
  table; the full RTL; the reference model and generated cases; the
  testbench with coverage and mutants in CI; the four-state simulation on
  the RTL; constraints for both modes; the flow from synthesis to GDS with
  the designed floorplan, pins, M7 bands, grid, scan and clock tree; the
  closure stage with held patches, capture delays and the ECO's rounds;
  release 1.0 of both revisions (runs closure7 and eco5), signed off and
  released by the sign-off's bars, with their hand-off views built and
  checked (`make views check-views`; 20 ps of skew between the clock ports
  met both ways in both revisions), the sustained-workload rate on both
  final netlists and the ECO candidate count of review R9 (188 against
  1,000). Run clean1 rebuilt the base revision of the released RTL by one
  `make signoff` from a clean checkout and signed it off with `--record`
  and `--release` (`runs/clean1.rst`).
- Open, in `signoff/pending`: clock skew (103.0 ps) and insertion
  (431.7 ps) against the plan's budget of 40 ps and about 300 ps.
- Closed: both revisions of the current RTL signed off at commit 073c88b
  (run clean8, SIGNOFF PASS for each).
- Open: both revisions of the current RTL from one `make signoff` from a
  clean checkout. Run clean8 reached the verdicts above in steps (the
  flow stamped at commit e2859e3, the rounds at 292a8a0 and 073c88b); no
  single `make signoff` at commit 073c88b has run, and that target also
  fails on the project's clock-skew checks in `signoff/pending`.
- Open: `signoff run --release`, the hand-off views and the rate on the
  final netlists for run clean8's databases, and the README's table from
  them.
- Open: `make signoff` against the aim of well under eight hours. No run
  has measured it end to end. Run clean8's flow took 1 h 57 min to GDS
  (run clean7's 1 h 19 min), and each base round about 35 minutes. From
  run clean3's ECO rounds (1 h 24 min) and run clean1's ECO report and
  sign-off (1 h 27 min), the whole comes to about 6 to 6.5 hours.
- Open: CI against its aim of 20 minutes. The CI trials of commits
  ed055bc and 27acd3b passed in 10 min 56 s and 13 min 14 s; the trial of
  the older commit d2f634e took 23 min 15 s alone on the machine
  (`runs/ci_time.rst`).
- Weaknesses found and not yet acted on:
  - The released base revision meets the end unit's paths only through
    the capture delays, and the released ECO revision keeps 2.3 ps of
    setup on them. The RTL change above removes their cause.
  - A round's repair session reads the data nets that it buffers from
    placement estimates, and a tail of them routes longer through the band
    (run clean6: 67 of 1,830 nets over twice their estimate). Only the
    routed figures and the sign-off judge a round.
  - Each ECO round routes again the nets over its changed cells, and a few
    of them come out slower; run eco5 needed five rounds to settle.
  - Run clean2's global-route database differed from run clean1's at the
    same flow inputs, and run clean5's from run clean4's. The cause was
    not looked into; runs clean4 to clean8 gave the same placement.
  - The tree step places a clock gate at its leaves' centre. Where that
    centre lies over a macro, the gate may stand across the macro from
    some of its leaves. The closure rounds split such a net, but the
    flow's own routed result keeps the long wire (run clean8: 216 ps).
  - The closure rounds' scripts must not be edited while a round runs.
- Not measurable at the ports, so not reported: key-store occupancy and the
  longest refill wait (design review R1), and the rate at 8 pipes, since the
  bench may not override parameters.

RTL freeze: the RTL is frozen at the `rtl/` folder of commit 65ce84e, with a
die of 357.210 x 224.640 um (80,243.6 um2) and a core of 352.890 x 220.320 um
(77,748.7 um2), as the specification's section 7.1 records. One change
followed, for the closure runs' reports (commits 2d4b67b and 1ff7af8, the
held-request flags above); the released databases are from before it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, unit interfaces, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and trie builder |
| `tests/` | case generator, generated cases in `tests/cases/`, model tests, checker tests |
| `flow/` | constraints, OpenROAD-flow-scripts configuration, floorplan, pins, grid and scan scripts |
| `scripts/` | the project's own checks and the runner of `make signoff`'s steps |
| `mk/` | the Makefile's sections for CI, sign-off, views and closure, which the flow's stages do not read |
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
is seen to refuse a timer log with a missing port and pin. CI uses
twelve threads at most: the function checks run on four beside the flow on
eight, and the early sign-off on four beside the scan shift simulation and
the floorplan checks of the placed database. The flow stages in CI skip
their stage reports, which leaves every stage database the same, and the
placement is the same on four threads as on eight (the five placement
databases of commit 760b28c compared by checksum).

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
being the base revision), and `make closure-eco` for the ECO revision, in
five rounds with its own SDC and a 4% cap on changed cells (variants
`eco_repair`, `eco_split`, `eco_setup`, `eco_slew` and `eco`, the last
being the ECO revision). The last round of each revision runs again on
its own routed result while its figures miss setup, hold or slew (for the
ECO also a data net over 90 ps), at most twice more and only while a pass
changes a cell, and keeps each earlier pass as `VARIANT_passN` (`scripts/closure_met.py` reads the
figures; `make closure-met-test`, in CI, tries it on rounds' figures and
the passes with a stand-in round), since the rounds were set on run full2's
routed database and a clean checkout's placement is not that one (`runs/clean1.rst`).
The first two rounds split a clock net whose far loads pass 85 ps at SS
(the first on the tree's routed wires with new nets estimated, the
second on its own routed result): only loads beyond 25 um of their driver
are split off, and a buffer whose halfway point lies over a macro goes
past the macro's edge towards its loads (`flow/clock_splits.tcl`;
`make clock-splits-test`, in CI, tries the rules on a record gate's
leaves around walk bank 5 and fails on the rules they replaced).
Each round runs in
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
stage refusing a missing database and a broken cap. The ECO's rounds
leave alone the paths that meet their limits: setup repair has no margin,
hold repair keeps 10 ps of setup slack, and slew repair aims at 86.4 ps
and leaves out nets under 90 ps on paths under 25 ps of setup slack.
Each later round repairs what the round before left on its routed result,
and a net that slew repair leaves over 90 ps (its routed wire being far
worse than the estimate that repair buffers from) gets a buffer halfway to
its slow loads. From the third round on, a hold endpoint under the round's
margin by its routed wires, with 100 ps of setup slack, gets a buffer of
its own just ahead of the pin. An ECO round whose base round already met
every limit takes that result as its own and does not run
(`make closure-stage-unless-met`). A round's detailed routing took 6 to 30 minutes on 14
threads at 12 to 26 GB (runs closure2 to closure7), and the ECO's first
round 42 minutes on 8 threads at 24.8 GB (run eco5), so nothing over
about 15 GB (a sign-off) should run beside it on this 47 GB machine. `CLOSURE_CORES` sets the threads (14 for the base
revision's rounds and 8 for the ECO's, as the closing runs used them).
Detailed routing runs on 14 threads
(`ROUTE_CORES`), the other stages on 8. The routed picture comes from `$PYTHON_EXE scripts/gds_picture.py GDS PNG`.
`make signoff` runs the whole flow from a clean checkout to GDS, the IR
feed points, the base revision's four closure rounds and its final report,
the ECO's five rounds and its final report, and signs off both revisions,
each with `--record` into its own folder: the base revision's closed
database with `signoff/ucm_slice.toml` and the ECO revision's with
`signoff/ucm_slice_eco.toml`. The project's own checks run on each
revision's database (`check-floorplan-final`, `netlist-scan-shift`,
`check-layout`, `clock-targets`, `eco-candidates` and `netlist-four-state`,
with `CHECK_VARIANT` naming the flow variant), and the global-route usage
and the failing cases run once. The flow's checks run beside the closure
rounds, and the base revision's sign-off and checks beside the ECO's rounds
(about 15 GB beside the first round's 25 GB of detailed routing); the ECO
revision's sign-off runs last on eleven threads, with its own checks
beside it. The target fails
if any of them failed. Its steps (each flow stage, each round, each
revision's sign-off) run through `scripts/signoff_steps.sh`, which stamps
each finished step with the commit and logs its wall time to
`build/flow/steps/times.txt`: run again in the same checkout at the same
commit, `make signoff` goes on from the step that a stop cut short and runs
every step after it, and uncommitted changes (other than the record and
the feed points, which the steps write) stamp and skip nothing
(`make signoff-steps-test`, in CI, tries the runner on a throwaway
repository).
`make signoff-base-checks` and `make signoff-eco-checks` sign off and check
one revision on its existing database, and fail if there is none.
`build/` holds every result and is not committed.

`make views REVISION=base` (or `eco`) writes the hand-off views of a
revision (GDS, LEF, Liberty per mode and corner, netlist, SPEF and the mode
SDCs) from the variant `closure` (or `eco`) with a copy of its routed
database to `build/views/REVISION`, and `make views-revisions` builds and
checks both. `make check-views` reads them back, and `make
check-views-fails` refuses broken copies. The integration notes, section
6, describe the views and give their clock insertion, port timing and the
skew allowed between the clock ports for both revisions (runs closure7 and
eco5, both built and checked).

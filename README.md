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

Main has moved past the released databases. Commits 2d4b67b and 1ff7af8
changed the RTL for the cause of the end unit's and refill unit's slowest
paths (run flags1, `runs/flags1.rst`): each context group now tracks which
of its contexts the end unit's offer register and the refill request
register hold, instead of decoding the registers' context numbers, which
made a round trip from each register through every group and back in one
cycle. The ports' behavior is unchanged cycle by cycle (port traces of all
twelve testbench tests equal before and after), and the function checks
pass with the same figures. At placement the design went from -21.2 ps to
+16.0 ps of setup at SS, and the flow's global-route report from -34.9 ps
(TNS -154.2 ps) to 0.0 ps.

Neither revision of the changed RTL is signed off. Run clean3
(`runs/clean3.rst`), `make signoff` from a clean clone of commit e2d6ced,
closed the base revision's timing in its own rounds for the first time
without a further pass: its fourth round routed at +10.2 ps of setup and
+5.0 ps of hold at FF with no slew miss, where run clean1's had needed a
further pass to reach +10.3 ps. Its sign-off with `--record` gave SIGNOFF
FAIL on two checks of 27. The die had grown to 80,462 um2 against the
frozen outline's 80,250 um2 at most, since the floorplan script drew the
outline again from the larger netlist; and one port register that the
second round had moved onto a longer clock net reached 62.5 ps of clock
slew at TT against 60 ps. Its ECO rounds met setup (+5.8 ps), hold with
10 ps (+1.9 ps at FF) and 90 ps on every data net, but left five pins of
one clock gate's net at 96 ps against 90 ps: an ICGx2 too weak for its
four leaf buffers, which the ECO may not change, and whose net the base
rounds did not split because its loads all stand near it. The last ECO
round then changed no cell, and its routing session stopped on a block with
nothing to route, which ended the run before the ECO's sign-off. Three
commits fix these at their causes: the floorplan keeps the frozen core
(64dfa90, starting utilization 46.13%), a port register moves only onto a
net that already spans it and meets 50 ps (301bbef), and the first base
round sizes up a clock driver that is slow with every slow load near it,
while a round with nothing to route skips the router (7dcaa89). Each was
tried on run clean3's databases, the last two on repair sessions only.

Run clean4 (`runs/clean4.rst`), `make signoff` from a clean clone of
commit 7dcaa89, reached GDS in the frozen outline in 1 h 33 min, at
-40.8 ps of routed setup in the flow's own report. Its first base round
sized up five clock gates and split 28 clock nets, and its routing left
one M2 short beside a held wire, which stopped the run. Commit a2a415c
runs such a round once more with the held nets of the violations routed
again; tried by hand on run clean4's round, the second attempt routed with
no violation, but at -69.4 ps of setup against its estimate of +0.4 ps
(run clean3's first round: -18.0 ps), on a reset path into a walk gate's
enable.

Run clean5 (`runs/clean5.rst`), `make signoff` from a clean clone of
commit a2a415c, reached GDS in 1 h 27 min with the same placement, tree
and routed figures as run clean4, and its first round left the same M2
short. Its retry did not run: the stage looked for a line that the
result session only gave inside Tcl's error message, so the run stopped
there. Commit 7ed30e5 fixes that, with a test of the stage's retry shell.

The gap of run clean4's first round had one main cause (`runs/clean4.rst`,
section 5): the extraction writes only nets with wires, and the timer
takes a read SPEF as the whole of a corner's parasitics, so every clock
net that a round edited was timed with no wire until it was routed. A
split net of 22.3 fF of routed wire read 0.0 fF, and the reset path read
+130.6 ps where it routed at -69.4 ps. Commit 1766998 adds those nets'
placement estimates to the SPEF (the same session then reads the path at
-19.0 ps). With the edited nets estimated, a repair-session trial of the
first round found two more faults, fixed at their causes: a split group
chained eight leaf buffers over 89 um (5b2f420 bounds every group's span
to the 50 um reach), and moves of port registers up from their leaf
slowed the registers left on it past the 53.3 ps limit (70.9 ps after 23
moves, from 49.9 ps); a move set that leaves a clock's worst offset larger
is now undone, with the routed wires of the nets that only the moves had
touched restored (5b2f420, 2922e1a; the second trial read 49.9 ps again
after the undo). Commit 20cda23 keeps a stamped step of `make signoff`
while the files that it reads are unchanged, so that such fixes no longer
rerun the flow's stages, and moves the Makefile's CI, sign-off, views and
closure sections to `mk/` unchanged.

A trial of the first round with these fixes on run clean4's flow
database routed at -51.0 ps of setup (TNS -911.6 ps; -69.4 ps and
-2,073.5 ps before them), again on the core reset synchronizer's paths to
clock gates' enables (`runs/clean4.rst`, section 6). The tree's branch
balance had put a pad buffer of 32.9 ps ahead of the synchronizer's group,
which launches the resets that the gates capture at the top of their
branches; commit e8f899f leaves the reset synchronizers unpadded. The
trial's routed data nets came out 1.20 times their placement estimates'
wire capacitance at the median (1.31 at the 75th percentile), and commit
8eda611 scales the estimates by 1.25 in every base round, as the last two
rounds already did. Run clean6, `make signoff` from a clean clone of
commit e8f899f, started at 21:14 UTC (a first start at commit 20cda23 was
stopped in its global route for that commit); the same call is restarted
in its clone at commit 22a8d50 once the flow had reached its IR feed
points (22:59), so that its closure rounds run with commit 8eda611; the
step stamps kept the flow's stages, whose files had not changed
(`runs/clean6.rst`). Its flow reached GDS in 1 h 46 min, at -55.4 ps of
routed setup in the flow's own report (slot table paths). Its first round
routed with no violation, but at -185.7 ps of setup (TNS -25,977 ps) and
-104.9 ps of hold at FF against its estimate of +0.1 and +5.0 ps. Two
causes were found on its result and are not yet fixed: the clock nets
that the round routed again run on M2 and M3 (17.0 and 30.2 um on
`clknet_3_1_0_clk` against 1.5 and 4.2 um in the flow), since the round's
incremental global route appears not to give them the clock layers, and
one split's input came to 276.4 ps of slew; and a tail of the buffered
data nets routes far longer than estimated (67 of 1,830 nets over twice
their estimate, the worst path 138.4 ps in one buffer behind a net routed
over 46 um of M2 and 69 um of M3). Its second round, on that result,
routed at -24.0 ps of setup and -10.6 ps of hold at FF, but left port
registers up to 92.5 ps from the `clk` mean against 53.3 ps, which the
later rounds do not change; its third round routed at -11.8 ps of setup
and -1.8 ps of hold at FF, and its fourth stopped in its repair session
(+10.1 ps at its estimate), which refused to write a database with one
net left without guides: a record gate's leaf net that a capture delay
buffer had taken a load from. That ended the run before any sign-off.

Run clean7 (`runs/clean7.rst`) ran the flow again from a clean clone of
commit c518e93, since run clean6's build folders were gone: 1 h 19 min to
GDS alone on the machine, with the same placement (sha1 9e53798) and the
same flow reports as run clean6 (-41.07 ps at global route, -55.38 ps
routed). Trials of the incremental global route on its databases found
the likely cause of the clock nets on M2 and M3: on the routed database
the routed wires count as obstructions on top of the platform's 25%
capacity derating, and an edited trunk net routed again took 21 boxes of
M3 beyond its pin stacks, where with the derating at 0, or with no routed
wire, it kept to M4 and M5. Commit 0b420b3 runs the closure stage's
incremental route without the derating; with it, the first round's
global route (run clean7, stopped before routing) kept every edited clock
net's M2 and M3 guides at its pin stacks, give or take 21 boxes over 57
nets, where run clean6's had 63 M2 and 55 M3 boxes on that trunk net
alone. Routed, that round came to -6.2 ps of setup (TNS -14.2 ps) and
-0.2 ps of hold at FF with 6 slew misses, against run clean6's -185.7 ps,
-104.9 ps and 75 from the same edits and repair. Commit 4c10d1f gives a net that
the incremental route leaves without guides (the global router routes an
edited net again only if its pins' cells changed, which a capture delay
on its flip-flop does not do) guides from its old wire and its pins'
cells, instead of stopping the round as in run clean6. Commit 4c10d1f has not
run in a routed round, the later rounds have not run with either, and the
port-register offsets after the first round's splits and the
detoured data-net tail stay open.

The released databases below are signed off. The base revision (run closure7's final
database) gave SIGNOFF PASS with `--record` (28 checks passed, none open),
and `signoff run --release` on it gave SIGNOFF PASS (29 checks, its
figures within 2% of `runs/signoff.csv`). The ECO revision (run eco5's
fifth round) gave SIGNOFF PASS with `--record` (29 checks passed, none
open; 565 changed cells, 0.66%), and `signoff run --release` on it gave
SIGNOFF PASS (30 checks, its figures within 2% of the record).
The project's own checks pass on both databases apart from clock skew and
insertion against the plan's budget, which stay listed. Neither database
was made by one `make signoff` from a clean checkout: the base revision's
closure rounds ran on run full2's routed database kept in `build/`, the
first three with the scripts of commit 2948128 (the same for those rounds
as commit 7d0923c's) and the fourth with commit 7d0923c, and the ECO's five
rounds ran on that result, each from a work tree at the commit named in
`runs/eco5.rst` (the last 5b09cb4; the stage scripts have not changed
since, and their later options are off by default, so the base rounds
run as before); `signoff run` then read each result.

Release 1.0 is declared for both revisions. Its figures come from the
databases of runs closure7 (stage scripts of commit 7d0923c) and eco5
(stage scripts of commit 5b09cb4), signed off and released by the commands
above, and from the project's own checks on them; commit b4dd3d5 added
the ECO revision's recorded figures to `runs/signoff.csv` beside the
base's. One `make signoff` from a clean checkout has not rebuilt them
(see below).

The base revision's closure stage runs in four rounds on the flow's routed
database (`make closure`). The first splits clock nets whose far loads
pass 85 ps at SS and moves a late port register; the second repairs with
every clock net extracted and moves the port register that the routed
tree left late; the third changes no clock net, times the nets it changes
with wire estimates scaled by 1.25 and keeps 10 ps of setup margin; the
fourth does the same after delaying the capture clock of flip-flops short
of setup whose own paths have room (the end unit's `end_pointer`
registers, whose launching `end_context` registers are timed late over a
separate branch of the tree). Each round routes only the nets it touched
and the nets over its changed cells, while every other routed net is held
as fixed special wires with its router patches. Run closure7 ran the four
rounds from run full2 (1 h 37 min for the first three, 27 min for the
fourth and 16 min for the final report and GDS). Its fourth round without
capture delays had missed setup by 25.0 ps, and with 20 ps of margin by
11.0 ps, on the same paths; with the delays it routed at +8.3 ps
(`runs/closure7.rst`).

The ECO revision (run eco5, `runs/eco5.rst`) ran in five rounds on run
closure7's final database and changed 562 cells in all (a cell changed in
two rounds counted in each; the sign-off counts 565
changed cells against the base, 0.66%).
Run eco3 (`runs/eco3.rst`), its first attempt, had missed setup by
35.0 ps and left 30 pins over 90 ps: its 10 ps setup margin made it buffer
again the end unit's paths that the base closed with capture delays, which
the ECO may not use, and its slew repair aimed at 80 ps buffered 859 nets
that mostly met 90 ps. Run eco5 leaves paths that meet their limits alone
(no setup margin, nets under 90 ps on paths under 25 ps of setup slack
kept out of slew repair, slew repair aimed at 86.4 ps) and routed its
first round at +5.0 ps setup with 18 pins over 90 ps, all on nets routed
again around its changes that came out slower than before. Four smaller
rounds repaired what each round before left (76, 27, 5 and 2 cells); the
fifth routed at +2.3 ps setup, +0.7 ps hold at FF with 10 ps and no pin
over 90 ps.

Run clean1 (`runs/clean1.rst`) is the first `make signoff` from a clean
checkout: a fresh clone of commit f19c393 with an empty `HOME`, alone on
the machine, run over two sessions (the second call went on from the 15
steps that the first had stamped). It found that the committed flow does
not rebuild run full2's placement: its stage databases equal run full2's
through pin placement and differ from timing-driven global placement on
(run full2's placement came from a placement run of 24 December that no
committed flow makes again), so the released base revision above is not
what the committed flow rebuilds. Run clean1's flow reached GDS in 2 h 17
min, with -26.4 ps of setup in the flow's own report (run full2's -39.3
ps). Its four base rounds routed at -46.9, -26.5, +2.7 and +3.5 ps of
setup at SS; the fourth left one pin at 139.2 ps against 120 ps, and a
further pass of the last round routed at +10.3 ps of setup and +4.8 ps of
hold at FF with no slew miss. The base revision was closed 5 h 8 min
after the start.

The base revision from the clean checkout is signed off: `signoff run
signoff/ucm_slice.toml --record` on it gave SIGNOFF PASS (27 checks
passed; lock had nothing to compare in the clone's folder): setup +10.3 ps
at SS, hold +4.8 ps at FF, worst data slew 92.2 ps, clock pins at most
57.1 ps at TT, port registers within 34.3 ps of the `clk` mean, 84,808
standard cells, 79.6 mW, IR drop 1.23% on VDD and 1.51% on VSS. `signoff
run --release` on it then gave SIGNOFF PASS (28 checks, its figures within
2% of the record that the run before wrote, in the clone). Its own checks
pass apart from clock skew (125.6 ps) and insertion (447.9 ps) against the
plan's budget, which stay listed; hold buffers are 2.01% of the
standard-cell area and the ECO candidates 301 (against run closure7's 188).

The ECO revision from the clean checkout is not signed off. Its five
rounds (3 h 35 min with two further passes of the last) met setup
(+5.1 ps at SS) and 90 ps on every data net, but left one hold endpoint
at -4.2 ps at FF with the ECO's 10 ps: bank 5's `wd_in[12]`, written from
the update unit's `lite_clk` register `g_stage[0].word[12]`. Hold repair
met it by its own estimate in every round and each routed result gave it
back unchanged, since the repair session's figure for the path moved
without a change on the path itself (`runs/clean1.rst`, section 7).
`signoff run signoff/ucm_slice_eco.toml --record` on the final round gave
SIGNOFF FAIL on slack alone (hold/func/FF and hold/shift/FF, 1 of 25,879
endpoints, -4.2 ps); its other checks passed, with setup +5.1 ps at SS,
every data net within 90 ps (worst 89.3 ps at SS), 554 changed cells
(0.65%; 551 added, 3 resized), the frozen base and the change goal.

The cause is fixed in the flow and tried on run clean1's databases, not
yet in a clean run: the ECO's slew and final rounds now give an endpoint
that misses hold by its extracted wires, with 100 ps of setup slack, a
buffer of its own just ahead of the pin (`CLOSURE_HOLD_SPLITS`, commit
b138931). Trial hold1, the slew round with the split on run clean1's
third ECO round, routed at +5.1 ps of setup, +0.2 ps of hold at FF and no
data net over 90 ps, and its own checks pass apart from clock skew and
insertion. Its sign-off (`signoff run` of the ECO configuration on the
trial's database, `--record`, four threads, from a work tree) gave
SIGNOFF PASS (28 checks passed): setup +5.1 ps at SS, hold +0.2 ps at FF
with 10 ps, every data net within 90 ps (worst 89.3 ps), 555 changed
cells (0.65%), frozen base and change goal met. So run clean1's base with
its ECO rounds and the trial's round is signed off in both revisions, but
not by one `make signoff`: the trial's round ran at a later commit, on
the clean run's third ECO round.

`make signoff` took 10 h 10 min (36,631 s) over the two sessions'
calls (sum of the steps' walls on the critical path: 5 h 8 min to the
base revision's final database, 3 h 35 min of ECO rounds, 20 min for the
ECO's report and GDS, 67 min for the ECO's sign-off and
checks), well over the aim of well under eight hours.

- Closed: the specification, interface specification and design review
  table; the full RTL; the reference model and generated cases; the
  testbench with coverage and mutants in CI; the four-state simulation on
  the RTL; constraints for both modes; the flow from synthesis to GDS with
  the designed floorplan, pins, M7 bands, grid, scan and clock tree; the
  closure stage with held patches, capture delays and the ECO's rounds;
  the base revision and the ECO revision, each signed off and released
  by the sign-off's bars (runs closure7 and eco5); the base revision
  rebuilt by one `make signoff` from a clean checkout and signed off with
  `--record` and `--release` (run clean1), its hand-off views built and
  checked (`make views check-views` on its database); the hand-off
  views of both released revisions, built and checked, with the skew
  allowed between the clock ports judged by `make check-views` (20 ps both
  ways met in both revisions); the sustained-workload rate on both final
  netlists; the ECO candidate count of review R9 (188 against 1,000; 301
  in run clean1's base).
- Open, in `signoff/pending`: clock skew (103.0 ps; 125.6 ps in run
  clean1) and insertion (431.7 ps; 447.9 ps in run clean1) against the
  plan's budget.
- Open: both revisions of the current RTL from one `make signoff` from a
  clean checkout. Runs clean3 (commit e2d6ced) and clean4 (commit
  7dcaa89) ended without a verdict for either (above); run clean5 (commit
  a2a415c) stopped in its first round (above); run clean6 (commit
  e8f899f, closure rounds at 22a8d50; clone and stamps in
  `/var/cache/ucm_clean/clean6`, outside the repository) stopped in its
  fourth base round, after a first round that routed at -185.7 ps and a
  second at -24.0 ps with port registers 92.5 ps from the mean (above);
  it could not have given the base revision a pass. Run clean6's build
  folders are gone; run clean7 (commit c518e93, clone and stamps in
  `/var/cache/ucm_clean/clean7`, outside the repository) rebuilt the flow
  to GDS with equal figures, and its stamps keep the flow's stages for
  the rounds. With commit 0b420b3 (no layer derating in the incremental
  route) its first round routed at -6.2 ps of setup and -0.2 ps of hold
  at FF (above). The next step is `make signoff` in that clone, for the
  later rounds, the port-register offsets after the splits, and both
  sign-offs. Run clean1's ECO hold miss did not come back in run
  clean3: the hold splits left its ECO at +1.9 ps of hold at FF with
  10 ps.
- Open: `make signoff` against the aim of well under eight hours. Run
  clean3's steps took 3 h 45 min to the base revision's final database
  (flow 2 h 7 min, rounds 1 h 38 min; run clean1 5 h 8 min), 1 h 24 min
  for the ECO's five rounds (run clean1 3 h 35 min), and the base
  revision's sign-off and checks 63 min beside them. With the ECO's
  report and sign-off at run clean1's 1 h 27 min, the whole would take
  about 6 h 36 min, but no run has yet measured it to the end.
- Open: CI against its aim of 20 minutes. The landing CI of commit
  ce14e11 passed in 19 min 0 s. The trial of commit eecd376
  (the held-request flags) passed in 20 min 44 s at nice 10 beside run
  clean3's placement and tree, with timing-driven global placement in
  7 min 17 s; the trial of commit d2f634e took 23 min 15 s alone
  (`runs/ci_time.rst`).
- Weaknesses found and not yet acted on: the released base revision
  meets the end unit's paths only through the capture delays, and the
  released ECO revision keeps 2.3 ps of setup on them (5.1 ps in run
  clean1); the RTL change above removes their cause, and in run clean3
  the flow's routed worst path ran from the allocator's grant to the
  refill unit instead, though its fourth round still added two capture
  delays; with the edited clock nets estimated (commit 1766998, above),
  the session still read run clean4's reset path 50 ps faster than it
  routed, since the repair's buffered data nets routed longer through the
  band than their placement estimates (`runs/clean4.rst`, section 5); the
  placement estimate of a clock net can also read it slower than its
  routed wire (the worst port register read 60.3 ps from the mean with
  the key input buffer's clock nets timed from placement, 49.9 ps with
  their routed wires); run clean2's global-route database differed from run
  clean1's at the same flow inputs, and run clean5's from run clean4's,
  whose stage logs are equal line for line apart from times (cause not
  looked into); each ECO
  round routes again the nets over its changed cells and a few of them
  come out slower, which took five rounds to settle; the stage's repair
  figures can read a path better than its routed wires without any change
  on it (run clean1's ECO rounds), so only the routed result's figures and
  the sign-off judge a round; the closure rounds' scripts must not be
  edited while a round runs (runs here use a separate work tree).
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
routed database and a clean checkout's placement is not that one (below).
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

# Huntly-UCM matcher slice

`ucm_slice` is the hostname and URL category matcher slice of a secure web
gateway chip. It builds a key from each request's hostname and path, walks
the hot top of a category trie held in eight on-chip node banks, and returns
the category and action of the deepest matching rule, or a continuation
pointer into the chip's DRAM trie. It is one flat level in ASAP7 at
937.5 MHz, with 12 SRAM macros and six walk pipes.

![Layout of run full1 after global routing](runs/full1.png)

Layout of run full1 after global routing: node banks and key stores in blue
along the north and south edges, the start-node table (west) and result
table (east) in the central band, standard cells in grey, the four M7
feedthrough bands outlined in green. The picture is drawn from the database
by `scripts/layout_picture.py`; wires are not drawn.

## Targets and measured results

The table below gives each target of the specification against its measured
figure and the run that gave it. Function figures are from signoff's
function checks in the CI trial of commit 5a52f55 (`runs/full1.rst`). Layout
figures are from run full1, the first pass with scan chains and clock trees,
at commit 5a52f55; it reached global routing, and setup and hold there are
the flow's own figures with global-route parasitics, so they are estimates
until a routed database is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, sustained workload | at least 4.5 node steps per cycle, 0.75 per pipe | 5.026 per cycle, 0.838 per pipe (RTL) | bench `workload` |
| Rate with 65 to 96-byte paths | 0.75 per pipe | 4.95 per cycle, 0.825 per pipe (RTL) | bench `longpath` |
| Hostname rate | one 32-byte hostname per 15 cycles | 11.62 cycles per request (hits and misses) | bench `workload` |
| Loop latency | at most 6 cycles per step | 6.000 cycles per step | bench `latency` |
| Size | about 50,000 cells | 63,182 logic cells, 70,053 after synthesis, 90,832 standard cells at global route (taps and fill left out) | place2, full1 |
| Walk pipes | 4 to 8 | 6, the fewest that meet 4.5 steps per cycle (5 pipes: 4.41) | synth_pipes |
| Core clock 937.5 MHz, func at SS | WNS 0 | -3.7 ps, TNS -5.7 ps at global route (flow's figure, no mode set) | full1 |
| Hold at FF | met, 5 ps uncertainty | +2.2 ps at global route (flow's figure) | full1 |
| Port budgets | 430, 530 and 1,070 ps | from the mean clock arrival after the tree; `signoff --early` sdc and constrained pass | full1, CI |
| Outline | 1.6:1 at 46% starting utilization | 1.6017 at 46.00% (357.210 x 224.640 um die) | full1, `make check-floorplan` |
| M7 reservation | a third of the tracks free, in four bands | 1,838 of 5,514 tracks free, nothing on M7 inside the bands | full1 (clock tree), `scripts/check_layout.py` |
| SLVT cells | under 28% | 7.41% | full1 (clock tree), `scripts/check_layout.py` |
| Hold buffers | under 10% of cell area | 4.58% (7,768 buffers) after the clock tree; 1,322 more at global route | full1, `scripts/check_layout.py` |
| Clock skew and insertion at SS | under 40 ps, about 300 ps | 179.6 ps, latest 564.4 ps, mean 462.6 ps | full1, `scripts/clock_targets.tcl` |
| ECO candidates (review R9) | under 1,000 nets over 90 ps and hold endpoints under 10 ps | 38 nets and 2,202 endpoints (7 under 5 ps) | full1, `scripts/eco_candidates.tcl` |
| Global-route overflow | none | 0 on every layer | full1 |
| Scan | 8 chains, balanced, one domain each | 7 x 1,591 or 1,592 `clk` flip-flops, 386 `lite_clk`; shift simulation passes | full1, CI |
| Coverage | 90% of lines and branches | 100% lines, 99.76% branches | CI trial |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | CI trial |
| Four-state simulation | no unknown control output after reset | passes, 3,102 cycles | CI trial |
| Max transition | 120 ps (90 ps in the ECO revision) | 38 data nets over 90 ps at global route, the worst `scan_out[6]` at 231.5 ps | full1 |
| Static IR drop | within 2% per rail | not measured | none routed |
| ECO revision | 10 ps hold, 90 ps transition, 4% of instances | not started | none |

## Status

The slice is not signed off, and no full `make signoff` has run yet.

RTL freeze: the RTL is frozen at the `rtl/` folder of commit 65ce84e, with a
die of 357.210 x 224.640 um (80,243.6 um2) and a core of 352.890 x 220.320 um
(77,748.7 um2), as the specification's section 7.1 records. Later RTL
changes need a reason from a report, a review or a failing test.

- Closed: the specification, interface specification and design review
  table; the full RTL; the reference model and eleven generated cases; the
  testbench (twelve runs) with coverage and mutants in CI; the four-state
  simulation; constraints for both modes; the flow through placement with
  the designed floorplan, pins, M7 bands, grid, scan swap and scan chains
  stitched by placement; the chain checks and the scan shift simulation; the
  clock-tree stage with its own SRAM clock branches and `lite_clk` padding;
  global routing with no overflow; the project's own checks of the routed
  targets, each seen to fail on a broken input.
- Open: detailed routing, GDS and the full sign-off (run full1 reached
  global routing in this commit's time); clock skew and insertion delay,
  which miss the budget in every tree tried (runs cts2 and full1); the ECO
  candidate count of review R9; the slew of the `scan_out` ports and of four
  clock nets at global route; the cell count, 26% over the estimate at
  synthesis; the ECO revision. The misses stand in
  `signoff/pending`.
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
supply that the grid leaves unconnected.

The later stages run as `make cts`, `make grt`, `make route`, `make finish`
and `make gds`, each from the saved database of the stage before.
`make signoff` runs the whole flow from a clean checkout to GDS, then
`signoff run signoff/ucm_slice.toml` and the project's own checks of the
routed level (`check-floorplan-final`, `scan-shift-final`, `check-layout`,
`clock-targets`, `eco-candidates`, `route-usage`, `four-state-netlist` and
the failing cases), and fails if any of them failed. `build/` holds every
result and is not committed.

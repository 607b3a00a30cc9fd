# Huntly-UCM matcher slice

`ucm_slice` is the hostname and URL category matcher slice of a secure web
gateway chip. It builds a key from each request's hostname and path, walks
the hot top of a category trie held in eight on-chip node banks, and returns
the category and action of the deepest matching rule, or a continuation
pointer into the chip's DRAM trie. It is one flat level in ASAP7 at
937.5 MHz, with 12 SRAM macros and six walk pipes.

![Placed layout of run place2](runs/placed.png)

Placed layout of run place2: node banks and key stores in blue along the
north and south edges, the start-node table (west) and result table (east)
in the central band, standard cells in grey, the four M7 feedthrough bands
outlined in green. The picture is drawn from the database by
`scripts/layout_picture.py`.

## Targets and measured results

The table below gives each target of the specification against its measured
figure and the run that gave it. Function figures are from signoff's function checks on commit 65ce84e, whose
RTL and testbench are unchanged since. Size and layout figures are from run
place2 (`runs/place2.rst`), the CI run of commit c610c79. Setup figures at
placement use ideal clocks and placement parasitics and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, sustained workload | at least 4.5 node steps per cycle, 0.75 per pipe | 5.026 per cycle, 0.838 per pipe | bench `workload` |
| Rate with 65 to 96-byte paths | 0.75 per pipe | 4.95 per cycle, 0.825 per pipe | bench `longpath` |
| Hostname rate | one 32-byte hostname per 15 cycles | 11.62 cycles per request (hits and misses) | bench `workload` |
| Loop latency | at most 6 cycles per step | 6.000 cycles per step | bench `latency` |
| Size | about 50,000 cells | 63,182 logic cells, 70,053 in all (26% over) | place2, synth_pipes |
| Walk pipes | 4 to 8 | 6, the fewest that meet 4.5 steps per cycle (5 pipes: 4.41) | synth_pipes |
| Core clock 937.5 MHz, func at SS | WNS 0 at sign-off; -53 ps at placement | -24.2 ps, TNS -91.6 ps at placement | place2 |
| Scan shift 100 MHz at SS | WNS 0 | 0.0 ps at placement | place2 |
| Setup and hold uncertainty | 35 ps, 5 ps, plus 20 ps between the clocks | in the SDC; `signoff --early` sdc check passes | place2 |
| Port budgets | 430, 530 and 1,070 ps | in the SDC; `signoff --early` sdc and constrained pass | place2 |
| Outline | 1.6:1 at 46% starting utilization | 1.6017 at 46.00% (357.2 x 224.6 um die) | place2 |
| M7 reservation | a third of the tracks free, in four bands | bands obstructed, nothing on M7 inside them | place2, `make check-floorplan` |
| SLVT cells | under 28% | 6.8% | place2, `scripts/vt_share.py` |
| Max transition | 120 ps (90 ps in the ECO revision) | not measured | none routed |
| Hold at FF | met, 5 ps uncertainty | not measured | none routed |
| Hold buffers | under 10% of cell area | not measured | none routed |
| Static IR drop | within 2% per rail | not measured | none routed |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | signoff function checks |
| ECO revision | 10 ps hold, 90 ps transition, 4% of instances | not started | none |

## Status

The slice is not signed off. What is closed and open at this commit:

- Closed: the specification, interface specification and design review
  table; the full RTL at full size; the reference model and nine generated
  cases; the testbench, whose twelve runs pass under signoff's bench check;
  mutants; constraints for both modes; the flow through detailed placement
  with the designed floorplan, pins, M7 bands, grid and scan swap; the
  floorplan check and its failing cases; `signoff --early` on the placed
  database.
- Open: the refill request register (-24.2 ps at placement); the cell count,
  26% over the estimate; routability, which read 1.05 RUDY congestion at
  placement, although an exploratory global route (run cts1) had no
  overflow; the clock tree, which in run cts1 put the SRAMs on their own
  tree, reached 490 ps of insertion and needed 3,356 hold buffers;
  scan stitching, clock trees, routing, GDS and the full sign-off; coverage;
  the four-state simulation; the RTL freeze; the ECO revision.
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
ASAP7 platform, Verilator, Python 3.11 and GNU make.

## Commands

The test command, which CI runs:

    make ci

It runs the model tests and the case check, `signoff run --only
lock,design,bench,mutants`, the flow through global and detailed placement,
the floorplan check and its failing cases, and `signoff run --early` on the
placed database. The flow stages fail on an unmatched constraint, an
unconstrained endpoint (check_setup after global placement), an illegal
placement and a supply that the grid leaves unconnected. The stages run alone as `make synth`, `make floorplan`,
`make place`, `make check-floorplan` and `make early`, each from the saved
database of the stage before. `build/` holds every result and is not
committed.

===============================================================================
Huntly-UCM matcher slice runs
===============================================================================

1. Table of runs
================

The table below lists every flow run that decided something. Setup figures
are at SS (0.63 V, 100 C) with ideal clocks and placement parasitics, so they
are estimates until a clock tree exists. Figures that a run did not reach
are marked "none". The cts1 setup figure is the flow's own report after the
tree, with propagated clocks. The full1 figures are the flow's own final report of
its global-route stage, with no mode set (``scan_en`` free), at SS for setup
and FF for hold, with global-route parasitics; its routed row is the
sign-off's, setup at SS and hold at FF, with the DRC deck's count.
Area is the standard-cell and macro area after detailed placement. The
cts5 and cts6 rows are the repair's own figures at the end of the clock-tree
stage (endpoint TNS, hold at its 5 ps margin) with the tree-stage design
area; cts6 is its adopted p99 variant and cts7 its cts7a variant.
closure1 row and the first closure2 row are the closure stage's own
estimates after repair, before the changed nets were routed; the second
closure2 row is the stage's own extraction of its routed result, hold at FF
(no mode set, DRC the router's count). The closure3 to closure7 and eco rows are
the same kinds of figure for the later closure rounds; a sign-off row gives
the sign-off's setup at SS and hold at FF in func mode, with the router's
DRC count.

======== ========== ====== ======== ======== ====== ========= ==== ===========
Run      Stage      Mode   WNS (ps) TNS (ps) Hold   Overflow  DRC  Area (um2)
======== ========== ====== ======== ======== ====== ========= ==== ===========
place1   placement  func   -14.5    -26.2    none   none      none 37,537
place1   placement  shift  0.0      0.0      none   none      none 37,537
place2   placement  func   -24.2    -91.6    none   none      none 37,611
place2   placement  shift  0.0      0.0      none   none      none 37,611
cts1     global     func   -219.8   -7,081   none   0         none not read
         route
full1    global     none   -3.7     -5.7     +2.2   0         none 38,754
         route
full1    routed,    func   -40.0    -538.6   -6.8   0         0    38,754
         sign-off
cts3     clock tree none   +0.1     0.0      -27.7  none      none 37,931
full2    global     none   -3.4     -5.8     +5.0   0         none 37,740
         route
full2    routed,    func   -39.3    -678.7   -7.5   0         0    37,740
         sign-off
place3a  placement  func   -442.7   -17,935  none   0         none not read
place3b  placement  func   -420.0   -20,095  none   0         none not read
place3c  placement  func   -176.8   -3,988   none   0         none not read
cts5n    clock tree none   +0.6     0.0      +5.0   none      none 37,800
cts5     clock tree none   +0.3     0.0      +5.0   none      none 37,661
cts6     clock tree none   +0.6     0.0      +5.0   none      none 37,630
cts7     clock tree none   +0.6     0.0      +5.0   none      none 37,628
closure1 repair,    none   +0.0     0.0      +5.0   none      none not read
         not routed
closure2 repair,    none   +0.3     0.0      +5.1   none      none not read
         not routed
closure2 routed,    none   -23.4    -440.3   -9.4   none      0    not read
         extracted
closure3 repair,    none   +5.3     0.0      +5.1   none      none not read
         not routed
closure3 routed,    func   -16.5    -124.1   -6.1   none      0    not read
         sign-off
closure4 repair,    none   +5.4     0.0      +5.2   none      none not read
         not routed
closure4 routed,    none   -2.1     -2.5     +5.2   none      0    not read
         extracted
eco1     repair,    none   +10.1    0.0      +2.0   none      none not read
         not routed
closure6 repair,    none   +10.5    0.0      +5.2   none      none not read
         not routed
closure6 routed,    none   -1.9     -1.9     +5.2   none      0    not read
         extracted
closure6 routed,    func   -1.9     -1.9     +5.2   none      0    not read
         sign-off
eco2     repair,    none   +10.8    0.0      +2.0   none      none not read
         not routed
closure7 routed,    none   -25.0    -41.1    +4.5   none      0    not read
         extracted
closure7 routed,    none   +8.3     0.0      +4.3   none      0    not read
         extracted
closure7 routed,    func   +8.3     0.0      +4.3   none      0    not read
         sign-off
eco3     repair,    none   +10.2    0.0      +2.0   none      none not read
         not routed
eco3     routed,    none   -35.0    -61.3    +0.2   none      0    not read
         extracted
eco3     routed,    func   -35.0    -61.3    met    none      0    not read
         sign-off
eco4     repair,    none   +0.9     0.0      +2.0   none      none not read
         not routed
eco5     round 1,   none   +8.3     0.0      +2.0   none      none not read
         repair
eco5     round 1,   none   +5.0     0.0      +0.7   none      0    not read
         routed
eco5     round 2,   none   -11.2    -11.2    +0.7   none      0    not read
         routed
eco5     round 3,   none   +3.6     0.0      +0.7   none      0    not read
         routed
eco5     round 4,   none   +2.5     0.0      +0.7   none      0    not read
         routed
eco5     round 5,   none   +2.3     0.0      +0.7   none      0    not read
         routed
eco5     round 5,   func   +2.3     0.0      +0.7   none      0    not read
         sign-off
clean1   routed,    none   -26.4    -349.6   none   none      0    not read
         flow
clean1   round 1,   none   -46.9    -547.0   -12.6  none      0    not read
         routed
clean1   round 2,   none   -26.5    -177.7   -19.9  none      0    not read
         routed
clean1   round 3,   none   +2.7     0.0      -3.0   none      0    not read
         routed
clean1   round 4,   none   +3.5     0.0      +3.5   none      0    not read
         routed
clean1   round 4    none   +10.3    0.0      +4.8   none      0    not read
         pass 1,
         routed
clean1   base,      func   +10.3    0.0      +4.8   none      0    not read
         sign-off
clean1   ECO 1,     none   +5.0     0.0      -4.4   none      0    not read
         routed
clean1   ECO 2,     none   +3.7     0.0      -4.2   none      0    not read
         routed
clean1   ECO 3,     none   +5.3     0.0      -4.2   none      0    not read
         routed
clean1   ECO 4,     none   +5.1     0.0      -4.2   none      0    not read
         routed
clean1   ECO 5 and  none   +5.1     0.0      -4.2   none      0    not read
         2 passes,
         routed
clean1   ECO,       func   +5.1     0.0      -4.2   none      0    not read
         sign-off
hold1    ECO 4 with none   +5.1     0.0      +0.2   none      0    not read
         split,
         routed
hold1    ECO,       func   +5.1     0.0      +0.2   none      0    not read
         sign-off
clean2   placement  none   -21.2    -25.8    none   none      none not read
clean2   global     none   -34.9    -154.2   none   0         none not read
         route
flags1   placement, none   -35.0    -250.8   none   none      none not read
         end flag
flags1   placement  none   +16.0    0.0      none   none      none not read
flags1   global     none   0.0      0.0      none   0         none not read
         route
clean3   global     none   0.0      0.0      none   0         none not read
         route
clean3   routed,    none   -23.8    -185.8   none   none      0    not read
         flow
clean3   round 1,   none   -18.0    -72.3    -16.6  none      0    not read
         routed
clean3   round 2,   none   +0.6     0.0      +4.4   none      0    not read
         routed
clean3   round 3,   none   +6.9     0.0      +5.0   none      0    not read
         routed
clean3   round 4,   none   +10.2    0.0      +5.0   none      0    not read
         routed
clean3   base,      func   +10.2    0.0      +5.0   none      0    not read
         sign-off
clean3   ECO 1,     none   -0.4     -0.4     +0.3   none      0    not read
         routed
clean3   ECO 2,     none   +1.3     0.0      +2.0   none      0    not read
         routed
clean3   ECO 3,     none   +6.2     0.0      +1.9   none      0    not read
         routed
clean3   ECO 4,     none   +5.8     0.0      +1.9   none      0    not read
         routed
clean4   global     none   -23.1    -269.7   none   0         none not read
         route
clean4   routed,    none   -40.8    -679.8   none   none      0    not read
         flow
clean4   round 1,   none   -69.4    -2073.5  -19.1  none      0    not read
         second
         attempt,
         routed
clean5   routed,    none   -40.8    -679.8   -67.7  none      none not read
         flow
clean5   round 1,   none   +0.4     0.0      +5.0   none      1    not read
         estimate
clean6   global     none   -41.1    -1183.6  none   0         none not read
         route
clean6   routed,    none   -55.4    -1912.4  -29.8  none      none not read
         flow
clean6   round 1,   none   +0.1     0.0      +5.0   none      none not read
         estimate
clean6   round 1,   none   -185.7   -25977.1 -104.9 none      0    not read
         routed
clean7   global     none   -41.1    -1183.6  none   0         none not read
         route
clean7   routed,    none   -55.4    -1912.4  none   none      none not read
         flow
clean7   round 1,   none   -6.2     -14.2    -0.2   none      none not read
         routed
clean8   routed,    none   -55.4    -1912.4  none   none      none not read
         flow
clean8   round 1,   none   -10.3    -13.0    -5.2   none      0    not read
         routed
clean8   round 2,   none   +3.2     0.0      +3.1   none      0    not read
         routed
clean8   round 3,   none   +8.7     0.0      +3.4   none      0    not read
         routed
clean8   round 4,   none   +9.8     0.0      +3.4   none      0    not read
         routed
clean8   base       func   +9.8     0.0      +3.4   none      0    not read
         sign-off
clean8   ECO        func   +7.3     0.0      +2.0   none      0    not read
         sign-off
======== ========== ====== ======== ======== ====== ========= ==== ===========

2. Records
==========

Each decisive run has a record in this folder.

- ``place1.rst``: the first full synthesis, floorplan and placement.
- ``place2.rst``: the CI run of commit c610c79, the first placement of a
  committed netlist.
- ``synth_pipes.rst``: cell count and rate at 4, 5 and 6 walk pipes.
- ``cts1.rst``: an exploratory clock tree and global route of place1.
- ``cts2.rst``: clock-tree runs that settled the SRAM clock branches and the
  ``lite_clk`` padding, and three tree-builder options against skew.
- ``full1.rst``: the first pass with scan chains and clock trees, from
  placement to GDS and the full sign-off, with the CI trial of its commit.
- ``cts3.rst``: a probe that padded early clock leaves against skew, not
  adopted (hold repair failed); its setup figure is from before hold repair
  and its area is the tree stage's design area.
- ``full2.rst``: the gate-population tree and the global-route layer
  adjustments from the clock tree to GDS, with detailed routing in 1 h 22
  min; its routed row is the sign-off's, setup at SS and hold at FF, with
  the DRC deck's count.
- ``place3.rst``: placement densities of 0.36 and 0.48 (one with the
  routability passes) against the band's routing load, not adopted; its
  overflow column is from a global route without repair.
- ``ci_time.rst``: CI trials of commits 03efafe and ad9c265, time per step
  before and after running CI's parts side by side.
- ``cts4.rst``: the clock-gate population and seven trees at the tree stage
  only, which settled the two-level leaves and the trunk options.
- ``cts5.rst``: the scan chains stitched again by clock leaf after the tree,
  against the placement's chains on the same tree (cts5n).
- ``cts6.rst``: the balance of early branches after the tree, four targets.
- ``cts7.rst``: the balance for both clocks on the slice's placement, and
  the final tree of this series against run full1's.
- ``closure1.rst``: the closure stage on full1's routed database, with its
  correlation to the sign-off, the base and ECO repairs up to routing, which
  did not finish for memory, and the cause of the end unit's long path.
- ``closure2.rst``: the base revision's closure stage on full2's routed
  database, with the clock edits, held wires for detailed routing in four
  attempts, the routed result and its sign-off.
- ``closure3.rst``: the base revision's second closure round, the nets left
  without guides, the estimate against the routed wires, and its sign-off
  with the GDS's lost wire ends.
- ``closure4.rst``: the third and fourth rounds, with wire estimates scaled
  from run closure3's measurement.
- ``eco1.rst``: the ECO revision's repair on run closure4's result, up to
  its change count (hold at FF with the ECO's 10 ps uncertainty), and run
  eco2 on run closure6's third round, whose routing the machine's memory
  stopped.
- ``closure6.rst``: the four closure rounds again from run full2 with the
  router's patches kept, and the routing check of the second round.
- ``closure7.rst``: the four rounds again with the held nets' patches, the
  fourth round without capture delays (first closure7 row), with 20 ps of
  margin, and with capture delays (second closure7 row), and the full
  sign-off of the last.
- ``eco3.rst``: the ECO revision on run closure7's final database, routed,
  with its full sign-off.
- ``eco5.rst``: run eco4, stopped at its estimate, and the four rounds of
  run eco5, which leave the end unit's paths alone and repair in turn what
  each routed round left.
- ``clean1.rst``: ``make signoff`` from a clean clone of commit f19c393:
  stage times, checksums against run full2 (the committed flow's placement
  is not run full2's), and the base revision's rounds on the committed
  flow's own routed database (the clean1 rows; the flow row is the flow's
  own final report), the base revision's sign-off and release, the ECO's
  rounds with their hold miss and its cause, and trial hold1 (the hold1
  rows), the ECO's slew round with a hold buffer ahead of the missing pin,
  on run clean1's third ECO round, with its sign-off.
- ``clean2.rst``: ``make signoff`` from a clean clone of commit 83889e6,
  stopped after routing for run clean3: stage times and checksums against
  run clean1 (the clean2 rows: placed figures and the flow's global-route
  report).
- ``flags1.rst``: the cause of the end unit's and refill unit's long paths
  (a round trip from each register through the context groups), the
  groups' held-request flags that remove it, the port-trace comparison of
  the change, and its placement and global route against run clean2's
  (the flags1 rows; placed figures without a mode, like run clean2's).
- ``clean3.rst``: ``make signoff`` from a clean clone of commit e2d6ced,
  the first with the held-request flags: the flow to GDS, the base
  revision's four rounds and its sign-off (SIGNOFF FAIL on the grown die
  and one port register's clock slew), and the ECO's rounds, left with
  five clock-tree pins over 90 ps behind a weak clock gate (the clean3
  rows; ECO hold with 10 ps).
- ``clean4.rst``: ``make signoff`` from a clean clone of commit 7dcaa89,
  in the frozen outline: the flow to GDS, the first base round's clock
  edits and its routing short, and the round's second attempt, tried by
  hand (the clean4 rows).
- ``clean5.rst``: ``make signoff`` from a clean clone of commit a2a415c:
  the flow to GDS, and the first base round, whose retry did not run (the
  clean5 rows; the first is the round's own extraction of the flow's
  routed database, the second the round's repair estimate, with the
  router's count of its routed result).
- ``clean6.rst``: ``make signoff`` from a clean clone of commit e8f899f,
  with its closure rounds at commit 22a8d50: the flow to GDS and the first
  base round, whose rerouted clock nets ran on M2 and M3 (the clean6
  rows; the routed flow row is the first round's own extraction of the
  flow's database, hold at FF).
- ``clean7.rst``: the flow to GDS again from a clean clone of commit
  c518e93 (the clean7 rows, from the flow's own reports), and trials of
  the incremental global route's clock layers and of guides for a net
  left without any.
- ``clean8.rst``: ``make signoff`` from a clean clone of commit e2859e3,
  with its closure rounds at commits 292a8a0 and 073c88b: the record
  gate's clock net routed round walk bank 5, the split rules that mend it,
  and the base rounds (the clean8 rows: the flow's own final report, and
  the rounds' own extraction of their routed results, hold at FF, with
  the router's violation count).

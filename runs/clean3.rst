===============================================================================
Run clean3: make signoff from a clean checkout with the held-request flags
===============================================================================

1. Run
======

Run clean3 is ``make signoff`` on a fresh clone of commit e2d6ced (the
context groups' held-request flags of run flags1 and the ECO rounds'
changes of commit 83889e6), with an empty ``HOME``, started at 09:59 UTC on
27 December. The flow ran beside a CI trial (nice 10) during placement and
the tree, and alone from global route on. It ended in the ECO's last round
with both revisions short of a verdict, for the causes below.

2. Flow to GDS
==============

The steps' wall times from ``times.txt``, against run clean1 (commit
f19c393, before the flags):

==================== ============ ==========
Step                 Wall (s)     Run clean1
==================== ============ ==========
synth                213          244
floorplan            216          227
place                1,044        1,086
cts                  632          748
grt                  1,754        1,820
route                3,081        3,358
finish               685          713
gds                  23           22
Flow to GDS          7,648        8,218
==================== ============ ==========

Detailed routing took 50 min 54 s on 14 threads at 36.7 GB, with no
violation and no antenna fault. The placement and tree databases equal run
flags1's (four threads) and the CI trial's (eight threads), bit for bit;
the global-route databases differ (``70fd043`` here, ``47758e3`` in run
flags1), as run clean2's differed from run clean1's at equal inputs.

The flow's own reports, against run clean1's:

=================================== ============== ==============
Figure                              Run clean3     Run clean1
=================================== ============== ==============
Global-route WNS at SS (ps)         0.0            not recorded
Routed WNS at SS, final report (ps) -23.8          -26.4
Routed TNS (ps)                     -185.8         -349.6
=================================== ============== ==============

The routed worst path runs from the allocator's ``grant[29]`` through a
group's pick to the refill unit's ``refill_slot[3]``, a pick's own refill
request, which crosses from the groups to the refill unit once. The
global-route usage check passed (band M2 59.5%, M3 50.2%, M4 59.0%), as
did the flow's failing cases (``signoff-flow-checks``, 566 s).

3. Base revision's rounds
=========================

The first round (``closure_tree``) took 2,040 s: repair 539 s, routing
1,253 s at 26.7 GB, result 247 s. Its figures (the stage's extraction,
setup at SS, hold at FF with the base's 5 ps):

=============== ================ ================ ================
Figure          Before the round Repair estimate  Routed
=============== ================ ================ ================
Setup (ps)      -23.8, 18 ends   +0.4             -18.0, 11 ends
Hold at FF (ps) -3.4, 1 end      +5.1             -16.6, 40 ends
Slew misses     0                0                0
=============== ================ ================ ================

It split 14 clock nets (12 of them walk-gate nets of group 2's contexts)
and changed 616 cells (558 inserted, 58 resized, 11 moved), against run
clean1's first round at 691 cells, -46.9 ps of setup and -12.6 ps of hold
at FF with 11 slew misses.

The second round (``closure_ports``) took 1,452 s: repair 544 s, routing
685 s at 17.7 GB, result 222 s. It moved one port register
(``u_result_unit.beat_truncated``, 45.1 ps from the ``clk`` mean, to an
earlier leaf) and changed 169 cells (135 inserted, 34 resized and 2 moved,
some counted twice).
Its routed result meets every limit of the stage's figures:

.. code-block:: text

   closure: 0 violations after detailed routing
   closure: after  setup WNS     0.6 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS    19.1 ps at SS,     4.4 ps at FF, 0 endpoints
   closure: after  0 slew misses, 5 data nets over 90 ps at SS
   closure: after  ECO candidates 11 (data nets over 90 ps and hold under 5 ps)

Run clean1's second round had routed at -26.5 ps of setup and -19.9 ps of
hold at FF. The base revision's rounds do not stop early, since the later
ones also buy the ECO's setup margin. The third round (``closure_wires``,
10 ps of setup margin) took 980 s, changed 29 cells, and routed at +6.9 ps
of setup, +5.0 ps of hold at FF, no slew miss, no data net over 90 ps and
no ECO candidate:

.. code-block:: text

   closure: after  setup WNS     6.9 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS    18.6 ps at SS,     5.0 ps at FF, 0 endpoints
   closure: after  0 slew misses, 0 data nets over 90 ps at SS
   closure: after  ECO candidates 0 (data nets over 90 ps and hold under 5 ps)

The run was ended in the fourth round at about 13:30 UTC, and ``make signoff``
went on from it in the same clone at 13:44 UTC (the stamps held the commit
of every step before it). The fourth round (``closure``, capture delays)
took 827 s: 2 capture delay buffers, 9 changed cells, routing 2.6 min. Its
routed result met every limit of the stage's figures, and the final report
and GDS (``closure-round-finish``) took 555 s:

.. code-block:: text

   closure: after  setup WNS    10.2 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS    18.6 ps at SS,     5.0 ps at FF, 0 endpoints
   closure: after  0 slew misses, 1 data nets over 90 ps at SS
   closure: after  ECO candidates 1 (data nets over 90 ps and hold under 5 ps)

4. Base revision's sign-off
===========================

``signoff run signoff/ucm_slice.toml --record`` on the fourth round's
database ran beside the ECO rounds for 3,754 s and gave SIGNOFF FAIL on two
checks. The other 25 passed, among them slack (setup +10.2 ps at SS, hold
+5.0 ps at FF), electrical, drc, lvs, equiv, rtl, gatesim (5.026 steps per
cycle), ir and mutants (lock, frozen, antenna, rebuilt, levels, faults and
record did not apply in the clone).

.. code-block:: text

   FAIL  goals        3 of 4 items passed
           fail die_area_um2/max: 80462 (at most 80250)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 62.516 ps (at most 60), u_result_unit.beat_truncated$_DFF_P_/CLK; 1 of 11674 pins over

The die had grown. The floorplan script drew the outline again from each
netlist at 46% starting utilization, and the changed RTL's netlist gave a
core of 353.862 x 220.320 um and a die of 358.182 x 224.640 um, where the
frozen outline is 357.210 x 224.640 um. The outline check (1.6:1 within 2%,
46% within a point) passed, since it does not hold the frozen size. Runs
flags1 and clean3 were both made in this outline. Commit 64dfa90 keeps the
frozen core, in which that netlist starts at 46.13%.

The clock-slew miss came from the second round's port-register move. The
round moved ``u_result_unit.beat_truncated`` (45.1 ps from the ``clk``
mean against 53.3 ps) from its leaf to the net above it, ``net58090``: a
BUFx10 driving three leaf buffers of the result unit's format gate over
94 um of routed wire. The register stands 16 um beyond that net's pins.
The probe below read the database before and after the round at SS with
its extracted parasitics:

=================================== ============ ===========
Pin (slew at SS, ps)                Before       After
=================================== ============ ===========
three leaf buffers of ``net58090``  44.3 to 45.1 59.0 to 64.0
``beat_truncated`` clock pin        29.0         68.0
``beat_truncated`` arrival          421.6        384.8
=================================== ============ ===========

The round's own session saw 15.4 ps at the pin after the move: the SPEF
that it read back after the edit lacked the edited net, which was then
timed with no wire at all (``clean4.rst``, section 5; commit 1766998 adds
such nets' placement estimates). Commit 301bbef moves a register only onto a net whose pins already
span it (within 5 um) and whose loads meet 50 ps at SS. A trial of the
second round's repair session on this run's first-round result, with that
commit, kept the register on its leaf (15.9 um beyond the net's pins).

The project's own checks of the base revision, run after the sign-off,
gave these figures:

======================================== ================
Figure                                   Run clean3
======================================== ================
Standard cells                           85,507
Hold buffers, share of cell area         3,933, 2.45%
SLVT share                               7.02%
Free M7 tracks in the bands              1,843 of 5,529
Port registers, worst from the mean      41.9 ps (clk), -11.7 ps (lite_clk)
Clock skew among ``clk`` flip-flops (SS) 88.2 ps
Latest ``clk`` flip-flop (SS)            427.1 ps
======================================== ================

The ``clock-targets`` check failed on skew and insertion against the plan,
as in every run before.

5. ECO revision's rounds
========================

The ECO rounds ran on the fourth round's database:

=========== ======== ============= ============= ============ ===========
Round       Wall (s) Changed cells Setup SS (ps) Hold FF (ps) Slew misses
=========== ======== ============= ============= ============ ===========
eco_repair  1,817    340           -0.4          +0.3         34
eco_split   1,147    67            +1.3          +2.0         8
eco_setup   708      19            +6.2          +1.9         11
eco_slew    574      8             +5.8          +1.9         5
eco         780      0             not routed    not routed   5
=========== ======== ============= ============= ============ ===========

Hold is given with the ECO revision's 10 ps of uncertainty, slew misses
against its 90 ps. After ``eco_slew`` no data net was over 90 ps, and the
five misses left are clock-tree pins, which the ECO may not change:

.. code-block:: text

   u_walk_core.g_pipe[2].u_group.g_context[0].u_context.u_start_gate.u_icg_leaf_4/A   90.0   96.9   -6.9 (VIOLATED)
   u_walk_core.g_pipe[2].u_group.g_context[0].u_context.u_start_gate.u_icg/GCLK   90.0   96.0   -6.0 (VIOLATED)

That gate is an ICGx2 driving four leaf buffers over 60 um of wire. It was
at 93.2 ps at its own output in the flow's routed database already, and the
base revision's first round did not split the net, since every slow load
lies within 25 um of the gate: the driver is too weak, and a split would
not help. The commit of this record sizes such a driver one step up in the
first round (ICGx2 to ICGx3 here). A trial of the first round's repair
session on this run's flow database resized this gate alone.

The last ECO round changed no cell, so its routing session found no net
with guides and stopped (DRT-0626), which ended ``make signoff``. The
routing session now skips a round with nothing to route, and the result
session reads no router report for it; run again on this round's placed
database, it gave the same figures as the round before.

The ECO's sign-off did not run. Run clean3 gives no verdict for either
revision of the changed RTL.


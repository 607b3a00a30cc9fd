===============================================================================
Run clean8: a record gate's clock net around walk bank 5
===============================================================================

1. Run
======

Run clean8 is ``make signoff`` on a fresh clone of commit e2859e3 with an
empty ``HOME``, started at 14:41 UTC on 29 December. A ``make signoff`` of
the same commit from a clean checkout had failed in both revisions on the
electrical check, with the same pins first:

.. code-block:: text

   ucm_slice:electrical:slew/func/SS: 4 pins over; worst
     u_slot_table.g_record[19].u_gate.u_icg_leaf_4/A 0.2093 ns (at most 0.12),
     u_slot_table.g_record[19].u_gate.u_icg_leaf_6/A 0.2092 ns (at most 0.12)
   ucm_slice:electrical:slew/func/TT: 3 pins over; worst ... leaf_4/A 0.199 ns
   ucm_slice:electrical:slew/func/FF: 3 pins over; worst ... leaf_4/A 0.1944 ns
   ucm_slice:electrical: 3 more items fail
   ucm_slice_eco:electrical:slew/func/SS: 11 pins over; worst ... leaf_4/A 0.2084 ns (at most 0.09)
   ucm_slice_eco:electrical:slew/func/TT: 6 pins over; worst ... leaf_4/A 0.1981 ns
   ucm_slice_eco:electrical:slew/func/FF: 6 pins over; worst ... leaf_4/A 0.1935 ns
   ucm_slice_eco:electrical: 3 more items fail

The other items of those runs (the "3 more" of each) are not on record
here. This run rebuilt the flow to find the cause; its closure rounds
restarted in the same clone at commit 292a8a0 with the fix (section 4),
and the step stamps kept the flow's stages.

2. Flow to GDS
==============

==================== ============ ==========
Step                 Wall (s)     Run clean7
==================== ============ ==========
synth                179          123
floorplan            182          117
place                940          548
cts                  609          384
grt                  2,470        1,352
route                2,203        1,823
finish               454          360
gds                  14           13
Flow to GDS          7,051        4,720
==================== ============ ==========

The placement database equals runs clean4's to clean7's (sha1 9e53798),
and the flow's final report equals run clean7's (-55.38 ps of setup at
SS, TNS -1,912.42 ps). The steps ran slower than in run clean7 with only
short database reads beside them; the cause was not looked into.

3. The slow clock net
=====================

The flow's final report already lists the record gate's leaf buffers
over 120 ps at SS: ``u_icg_leaf_4/A`` 216.0 ps, ``u_icg_leaf_6/A``
215.9 ps, ``u_icg_leaf_5/A`` 151.9 ps and ``u_icg_leaf_3/A`` 133.4 ps.
The figures are nearly the same at every corner in the sign-off (209,
199 and 194 ps), so the wire, not the gate, sets them.

Read from the routed flow database (positions of cell centres, um):

- The gate, an ICGx8DC, stands at (124.8, 70.9), in the channel between
  walk banks 4 (x 77.8 to 111.1) and 5 (x 127.3 to 160.5), whose macros
  span y 3.2 to 87.2. The tree step places each gate at its leaves'
  centre, here (138.7, 70.7), over bank 5, and legalization took it to
  the channel.
- Its six leaf buffers: 1 at (122.3, 58.7) and 2 at (117.9, 62.5) in the
  channel, 3 at (129.1, 92.2) and 5 at (134.8, 92.5) in the band above
  the bank, 4 at (164.1, 57.4) and 6 at (163.9, 60.9) east of the bank.
- The routed net has 208 um of wire (M3 1.3, M4 46.2, M5 103.3, M6 30.3,
  M7 27.6 um) and 104 vias. It runs north through the band up to
  y 117 and comes down along x 164 to leaves 4 and 6. Its extracted load
  is 38.3 fF over 4.88 kohm of segments.

The first base round, at commit e2859e3, made no edit on the net (its log
up to the clock edits; the round was stopped before routing). Every slow
leaf fell into one split group, since no two of the six stand more than
the 50 um reach apart (49.9 um at most), and the group's centre lay
13.9 um from the gate, under the 25 um split distance, so the round took
the net as slow only through its other loads. It did not size the gate
up either, since its output pin is fast.

A trial session on the routed flow database moved the gate by one
global-routing cell, removed the net's wire and ran the incremental
global route on it. With the layer derating at 0 or at 0.25 its guides
reached y 92.9 at most, the band's leaves, instead of y 117: the detour
belongs to the flow's global route, and a net that the closure stage
routes again does not take it.

4. The fix and the first round
==============================

Commit 292a8a0 changes where a clock split takes its loads and puts its
buffer (``flow/clock_splits.tcl``, tested by ``make clock-splits-test``,
which fails 4 of its checks on the rules that it replaces):

- a slow load within the 25 um split distance of its driver stays on the
  net; only the far ones are grouped;
- a buffer whose halfway point lies over a macro (widened by 1.5 um) goes
  along the line to its group until it is past the macro's edge.

The first base round at commit 292a8a0 (started 16:58 UTC) split the
record's net with ``clock_split_8`` at (162.1, 59.7), taking leaves 4 and
6; the legalized buffer stands at (162.6, 59.8). The round made 37 splits
and sized one clock gate up (run clean7's round: 32 and 2), undid seven
port-register moves (70.8 ps against 50.7 ps), and changed 1,282 cells
(1.49%). Its estimate was +0.3 ps of setup and +5.0 ps of hold at FF.
The repair session took 797 s at 6.0 GB, the routing session 1,000 s at
29.3 GB with no violation, and the result session 145 s. The stage's own
figures of its routed result:

.. code-block:: text

   closure: after  setup WNS   -10.3 ps, TNS     -13.0 ps, 4 endpoints at SS
   closure: after  hold WNS    13.3 ps at SS,    -5.2 ps at FF, 3 endpoints
   closure: after  0 slew misses, 56 data nets over 90 ps at SS

Run clean7's same round at commit 0b420b3 had routed at -6.2 ps, -0.2 ps
and 6 slew misses.

Clock pins of the routed round, read by a session outside the project on
the round's database and its extraction (``closure.spef``), at SS: 13,945
clock pins, 221 over 60 ps, one over 85 ps and none over 120 ps. The
record's leaves 4 and 6 are at 13.1 ps, leaves 3 and 5 at 53.3 and
53.6 ps, and the split buffer's input at 81.9 ps. The one pin over 85 ps
is a split buffer's input on the walk gate of pipe 2's context 7
(94.1 ps): the gate at x 181 drives leaves from x 108 to 182 and the
buffer at x 231, which takes leaves 7 and 8 at x 277 and 286. The base
revision's limit is 120 ps; the ECO revision's sign-off reads 90 ps on
every pin, and the ECO may not change the tree, so that pin would fail
the ECO's electrical check unless a base round changes it.

The sign-off's electrical and clocks checks on the first round's routed
result: ``signoff run --only electrical,clocks -j 3`` with a configuration
outside the project, equal to ``signoff/ucm_slice.toml`` but for its
database (``closure_tree/6_1_fill.odb``), gave PASS on both.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 1364 s

Electrical's worst pin was a data pin, ``clone65509/A``, at 107.1 ps at SS
and 110.8 ps at FF (120 ps allowed), the same in both modes. Clocks read
43.3 ps at most on the 11,674 register clock pins at TT (60 ps allowed)
and port registers within 48.2 ps of the ``clk`` mean at SS (53.3 ps
allowed). The electrical items are slew and capacitance for each mode
and corner, so the "3 more items" of commit e2859e3's failure are
probably the shift mode's slew items on the same pins; that run's report
is not here to confirm it.

5. The second round with splits
===============================

Commit 073c88b lets the second base round make the clock splits on its
routed input. A repair session of that round on the first round's result
(``CLOSURE_ROUTE=0``, variant ``trial_ports2``, stopped after its clock
edits) split the walk gate's net alone, with a buffer at (206.3, 124.9),
halfway between the gate and the first round's split buffer. Make
signoff's stamps cover every file that a closure round reads, so the
rounds from the second on ran in the clone at commit 073c88b as
``make closure-round-ports``, ``closure-round-wires``,
``closure-round-final`` and ``closure-round-finish``, one after another
(started 17:40 UTC), with the first round's result as it was: its scripts
are the same at both commits.

The second round made that one split, sized no clock driver and moved no
port register (at most 51.6 ps from the ``clk`` mean, 53.3 ps allowed).
It changed 174 cells (0.20%). Its repair session took 423 s at 5.8 GB,
routing 572 s at 20.8 GB with no violation, and the result session 168 s:

.. code-block:: text

   closure: after  setup WNS     3.2 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS    14.6 ps at SS,     3.1 ps at FF, 0 endpoints
   closure: after  0 slew misses, 14 data nets over 90 ps at SS

Clock pins of its routed result, read as in section 4: 13,946, 218 over
60 ps at SS, none over 85 ps (worst 82.1 ps, a leaf of pipe 4's
context-1 walk gate). The record's leaves 4 and 6 stay at 13.1 ps.

6. The third and fourth rounds
==============================

=========== ======== ======== ======= ======== ======== ====== ===========
Round       Changed  Setup    Hold FF Slew     Data     Router Wall (min)
            cells    (ps)     (ps)    misses   nets >90        start to end
=========== ======== ======== ======= ======== ======== ====== ===========
3 (wires)   39       +8.7     +3.4    0        4        0      13.3
4 (final)   15       +9.8     +3.4    0        1        0      15.4
=========== ======== ======== ======= ======== ======== ====== ===========

Figures are the stage's own extraction of each routed result (setup at
SS, hold at FF, the base SDC's limits). The fourth round added one capture
delay buffer. Its routed result met its figures, so it did not run again.
The flow's final report and GDS on it took 8.3 minutes and read 0.00 ps of
WNS and TNS.

Wall times of the base rounds in this clone: the first 32.4 minutes (at
commit 292a8a0, stamped by make signoff), the second 19.4, the third 13.3
and the fourth 15.4 minutes, and the final report 8.3 minutes: 1 h 29 min
from the flow's database to the base revision's.

7. The base revision's sign-off
===============================

``make signoff-base-checks`` in the clone at commit 073c88b (started
18:37 UTC, beside the ECO's rounds): ``signoff run
signoff/ucm_slice.toml -j 4 --record``, then the project's own checks.

.. code-block:: text

   SIGNOFF PASS ucm_slice: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone's folder. The sign-off's
figures: setup +9.8 ps at SS (``state[3]`` of pipe 3's context 0 to the
end unit's ``end_pointer[1]``), hold +3.4 ps at FF, slew at most 93.1 ps
at SS (``_071278_/B1``), register clock pins at most 43.3 ps at TT, port
registers within 47.4 ps of their clock's mean (its port-skew figure),
IR drop 1.23% on VDD and 1.88% on VSS (2% allowed), 87,158 standard
cells, 63,615 logic cells, 80.6 mW.

The own checks: the floorplan and chains, the scan shift simulation, the
layout checks (hold buffers 2.85% of the standard-cell area, SLVT cells
7.34%), the ECO candidates (181) and the four-state run on the final
netlist pass; ``clock-targets`` fails on clock skew (132.0 ps), insertion
(470.9 ps) and the skew with the SRAM clock pins (132.0 ps), as listed in
``signoff/pending``. Port registers are within 50.8 ps of the ``clk``
mean there (53.3 ps allowed).

8. The ECO revision's rounds
============================

The ECO's rounds ran in the clone at commit 073c88b as their own make
targets, on the base revision of section 7 (started 18:36 UTC):

============= ======== ======== ======= ======== ======== ===========
Round         Changed  Setup    Hold FF Slew     Data     Wall (min)
              cells    (ps)     (ps)    misses   nets >90
============= ======== ======== ======= ======== ======== ===========
eco_repair    358      -2.2     -1.5    34       7        31.9
eco_split     54       +7.3     -1.4    0        0        18.3
eco_setup     5        +7.3     +2.0    0        0        10.8
============= ======== ======== ======= ======== ======== ===========

Hold is with the ECO's 10 ps of uncertainty. The third round's one hold
split went ahead of the update unit's ``read_high[31]``. The slew and
final rounds took the third round's result, which met their limits, and
the final report and GDS took 8.3 minutes. The ECO rounds took 1 h 9 min
to the ECO revision's database. The base revision's clock pins, which the
ECO keeps, had none over 85 ps at SS after the second base round
(section 5).

9. The ECO revision's sign-off
==============================

``make signoff-eco-checks SIGNOFF_CORES=12 OWN_CHECKS_BESIDE=1`` in the
clone at commit 073c88b (started 19:47 UTC, alone apart from a
``signoff run --only electrical`` of the same configuration, which passed
13 of 13 items): ``signoff run signoff/ucm_slice_eco.toml -j 12
--record`` with the project's own checks beside it.

.. code-block:: text

   SIGNOFF PASS ucm_slice_eco: 28 passed; not applicable: lock, antenna,
     rebuilt, levels, faults, record

Its figures: setup +7.3 ps at SS (pipe 3's context 2 ``node[0]`` to the
refill unit's ``refill_byte[0]``), hold +2.0 ps at FF with 10 ps of
uncertainty, slew at most 88.8 ps at SS (``place46344/A``; 90 ps allowed)
and 82.8 ps at TT, register clock pins at most 43.3 ps at TT, port
registers within 47.3 ps of the ``clk`` mean, 87,574 standard cells,
0.48% of them changed against the base and none removed, the frozen
logic, pins, pin order, outline and clock tree unchanged, IR drop 1.89%
at most, 80.6 mW. The own checks pass apart from ``clock-targets``
(clock skew 131.6 ps, insertion 470.3 ps, the same skew with the SRAM
clock pins), as in the base revision; hold buffers are 2.86% of the
standard-cell area, SLVT cells 7.36% and the ECO candidates 125.

Both sign-offs wrote their figures to the clone's ``runs/signoff.csv``
(``--record``), which is committed with this record.

===============================================================================
Run clean3: make signoff from a clean checkout with the held-request flags
===============================================================================

1. Run
======

Run clean3 is ``make signoff`` on a fresh clone of commit e2d6ced (the
context groups' held-request flags of run flags1 and the ECO rounds'
changes of commit 83889e6), with an empty ``HOME``, started at 09:59 UTC on
27 December. The flow ran beside a CI trial (nice 10) during placement and
the tree, and alone from global route on. This record covers the steps
finished when it was written; the run was still in the base revision's
closure rounds.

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

The fourth round was running when this record was written, 3 h 22 min
after the run's start (run clean1 had reached its fourth round after
4 h 2 min).


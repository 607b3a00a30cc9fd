===============================================================================
Run closure6: the base revision's four closure rounds with the patches kept
===============================================================================

1. Run
======

``make closure WORK=build/full2 CLOSURE_CORES=14`` ran the four rounds of
the base revision's closure stage from run full2's routed database, with
the stage scripts of commit 1134850, which keep every routed net's own
wire through the repair session's extractions and write the result
session's database ahead of extraction. The committed Makefile gives the
third round 10 ps of setup margin, not the 5 ps of run closure4, although
its comment names 5 ps; the third round therefore differs from run
closure4. The whole target took 2 h 8 min.

The first two rounds repeated runs closure2 and closure3 exactly (753 and
138 cells changed, the same routed figures), and now keep the router's
patches: the first round's result holds 155,389 patches on 58,594 wires,
against 154,407 on 58,209 in run full2, where every earlier closure
result held none outside the nets it had just routed.

2. Rounds
=========

The table below gives each round's stage figures: cells changed, the
estimate after repair and the stage's own extraction of the routed
result, setup at SS and hold at FF, and the routing session's time on 14
threads.

======== ======= ============ ============ ============ ============ ========
Round    Cells   Setup,       Hold,        Setup,       Hold,        Routing
         changed estimate     estimate     routed       routed       (min)
======== ======= ============ ============ ============ ============ ========
tree     753     +0.3 ps      +5.1 ps      -23.4 ps     -9.4 ps      30.4
ports    138     +5.3 ps      +5.1 ps      -16.5 ps     -6.1 ps      13.9
wires    176     +10.4 ps     +5.2 ps      +3.2 ps      +5.2 ps      12.7
final    20      +10.5 ps     +5.2 ps      -1.9 ps      +5.2 ps      6.1
======== ======= ============ ============ ============ ============ ========

The third round met setup and hold in the stage's extraction, but left 15
pins of one long net over 120 ps at SS (worst 132.6 ps at
``place46043/A``). The fourth round's slew repair took them up with 20
cells, and its routed result has no slew miss and two data nets over
90 ps, but misses setup by 1.9 ps at one endpoint:

.. code-block:: text

   closure: after  setup WNS    -1.9 ps, TNS      -1.9 ps, 1 endpoints at SS
   closure: after  hold WNS    10.3 ps at SS,     5.2 ps at FF, 0 endpoints
   closure: after  0 slew misses, 2 data nets over 90 ps at SS

The endpoint is ``u_end.end_pointer[13]`` from ``end_context[1]``, the
path of run closure3. Each round has added a buffer to the 59 um net from
the end unit's compare logic at x = 195 um to ``place44875`` at x = 254 um
(``wire64359``, then ``wire64514``), and each time the routed net came out
slower than its estimate (17.7 fF and 53.3 ps to the next output in this
result). The repair cannot shorten the net, since its driver and load
stand 59 um apart; the placement of the end unit's registers is the cause
that closure1's record named, and it has not been changed.

3. Routing check of the second round
====================================

``signoff run --only routing`` on the second round's ``6_1_fill.odb``
(a configuration of its own pointing there) showed the patches back: no
min-area miss is left, against 29,771 on M2 in run closure3. It still
fails with 493 misses, mostly corner spacing and end-of-line keep-out on
M2 to M5:

.. code-block:: text

   FAIL  routing      5 of 19 items passed
           fail rules/Corner_Spacing/M2: 106 ...
           fail rules/Corner_Spacing/M4: 75 ...
           fail rules/Lef58EolKeepOut/M4: 174 ...

Of the 493, 200 lie between a net held in both rounds and a net that the
first round routed again, and most of the rest involve a net that one of
the rounds routed again (this split was counted with the bracket error
that section 5 describes, so it is not exact). The held nets' special wires are copied from
their path shapes, which do not include the patches, so the router did
not see the held nets' patches and placed new wires too close to them.
The repair session now also reads every net's patches from a DEF of its
base database and adds them to the held nets' special wires (commit
01c53f8). A second round with that change ran as variant
``patch_check`` from the first round's result (section 5).

4. Sign-off
===========

``signoff run`` with ``--record`` read the last round's final database
(44 min on eight jobs, with the routing check of section 5 beside it).
Its verdict is SIGNOFF OPEN: 24 checks passed, and routing, drc, lvs and
slack are open under their pending rows.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.001864 ns (at least 0), u_walk_core.u_end.end_context[1]$_DFFE_PP_/QN to u_walk_core.u_end.end_pointer[13]$_SDFFCE_PN0P_/D; 1 of 25881 endpoints miss
   OPEN  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _032028_ to net45300
   OPEN  routing      4 of 20 items passed
           fail rules/Lef58EolKeepOut/M4: 210 ...
           fail rules/Corner_Spacing/M2: 115 ...
   OPEN  drc          3 of 6 items passed
           fail rule/M4.S.2: 84 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed

Hold passes at every corner in both modes, and slack agrees with the
stage's own extraction to 0.1 ps. The GDS now holds every shape of the
database, but lvs finds one short between ``_032028_``, which the third
round routed again, and ``net45300``, which every round held: the router
did not see the held net's patches (section 3). The routing check finds
556 misses, corner spacing and end-of-line keep-out on M2 to M5 beside
held nets, and drc 98 spacing misses on M2, M4 and M5, against 45,603 V1
enclosure and 4,166 corner-spacing misses in run closure3. Electrical,
clocks, IR drop, power, mutants, equivalence and the workload on the final
netlist (5.026 node steps per cycle) pass.

The project's own checks on the same database passed, apart from clock
skew (102.2 ps) and insertion (433.8 ps) against the plan's figures:
chains and floorplan, the scan shift simulation and the four-state
simulation of the final netlist, SLVT 7.92%, hold buffers 2.11% of the
standard-cell area, port registers within 33.2 ps of the ``clk`` mean,
and 192 ECO candidates (2 data nets over 90 ps, 190 hold endpoints under
10 ps at FF, none under 5 ps).

5. Patches on the held nets
===========================

The variant ``patch_check`` repeated the second round from the first
round's result with commit 01c53f8, which adds each held net's patches
(155,389 on 58,594 nets, read from the DEF of the round's base) to its
special wires: 1,903,573 held shapes against 1,750,803. The same 138
cells changed. Routing took 25.3 min on six threads beside the sign-off
and ended with 0 violations, and the routed result reads -16.7 ps setup
at SS and -6.4 ps hold at FF, against -16.5 ps and -6.1 ps without the
held patches. 

``signoff run --only routing`` on its result found 373 misses, each
naming two nets. A first count of them by what each round did with the two
nets took every net whose name holds a bracket as routed again, since the
held-net lists (``closure_held.txt``) write such names with escaped
brackets, and so reported 23 misses caused by the second round. Read with
the escapes removed, the count is:

============================================= ==========
Nets of a miss                                With held
                                              patches
============================================= ==========
both held in the second round, one of them    373
routed again in the first round
one of them routed again in the second round  0
============================================= ==========

The second round, with the held patches, caused no miss of its own; every
miss comes from the first round, which ran without them. The four rounds
must therefore run again with commit 01c53f8. The count was made by a
short script over the sign-off's ``violations.txt`` and the two rounds'
held-net lists, not by a committed check.

===============================================================================
Runs eco4 and eco5: the ECO revision with the end unit's paths left alone
===============================================================================

1. Runs
=======

Run eco3 (``runs/eco3.rst``) missed setup by 35.0 ps on the end unit's
paths, which its 10 ps setup margin made it buffer again, and its slew
repair inserted 1,611 buffers aimed at 80 ps. Runs eco4 and eco5 start
from the same base database (run closure7's final round) and change how
the ECO's repair treats paths that already meet their limits.

============ ============ ================================================
Run          Commit       Settings changed from run eco3
============ ============ ================================================
eco4         586816b      setup repair without margin; hold repair keeps
                          10 ps of setup slack on the paths it buffers
eco5, first  cda4154      as eco4, and slew repair aims at 86.4 ps (28%
round                     of 120 ps) and keeps nets that meet 90 ps on
                          paths under 25 ps of setup slack out of repair
                          (variant ``eco_repair``)
eco5, second 420d6a1      the same on the first round's routed result, and
round                     nets still over 90 ps after slew repair split by
                          a buffer (variant ``eco_split``)
eco5, third  aa14cec      as the second, with 5 ps of setup margin
round                     (variant ``eco_setup``)
eco5, fourth 32a624d      as the second, with no hold margin (variant
round                     ``eco_slew``)
eco5, fifth  5b09cb4      as the fourth (variant ``eco``)
round
============ ============ ================================================

Each ran ``make closure-stage`` with the ECO settings from a separate work
tree, with ``WORK=build/full2`` and eight threads. Run eco4 ran beside a
placement trial, the second round beside the base revision's release
sign-off, the third beside that sign-off and a CI trial, the fourth
beside the end of that trial, and the fifth beside a final report on the
third round's result, which was stopped once the fifth had routed.

2. Run eco4
===========

Run eco4 was stopped in its routing session, since its own estimate after
repair showed the cause of run eco3's miss still at work. Slew repair
aimed at 80 ps found 934 pins over it and inserted 1,611 buffers on 859
nets, and setup at SS then read -20.8 ps at 18 endpoints, all in the end
unit and the refill unit:

.. code-block:: text

   [INFO RSZ-0034] Found 934 slew violations.
   [INFO RSZ-0038] Inserted 1611 buffers in 859 nets.
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
          0* | ... |  -20.789 | ... | u_walk_core.u_end.end_pointer\[16\]$_SDFFCE_PN0P_/D
       final | ... |    0.915 | ... | u_walk_core.u_refill.refill_context\[0\]$_DFFE_PP_/D

Setup repair brought these paths back to +0.9 ps at the estimate by
resizing 22 cells and inserting 5 buffers, but these are the long nets
that routed 29 to 35 ps slower than estimated in every base round that
buffered them (run closure7). The slew buffers, not setup repair, had
taken the paths below zero: most of them sat on nets that already met
90 ps.

3. Run eco5, first round
========================

The first round kept 568 nets out of slew repair (nets under 90 ps on
paths under 25 ps of setup slack) and aimed at 86.4 ps, 3.6 ps under the
limit, more than the 3.4 ps by which the base's last round routed over its
own 90 ps aim.

.. code-block:: text

   closure: 568 nets under 90 ps on paths under 25 ps of setup slack kept out of slew repair
   [INFO RSZ-0034] Found 227 slew violations.
   [INFO RSZ-0038] Inserted 400 buffers in 226 nets.
   closure: 452 cells inserted, resized or moved, 0.53% of 85009 base standard cells
   closure: repair setup WNS     8.3 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: repair hold WNS     8.0 ps at SS,     2.0 ps at FF, 0 endpoints
   closure: 730 nets to route again, 275 of them with guides from their old wires
   closure: 1235 routed nets over changed cells routed again, 1207 of them with guides from their old wires

The routing session took 42.4 minutes on eight threads and peaked at
24.8 GB (its first pass left 5,435 violations, and it ended with 0). The
stage's own extraction of the routed result:

.. code-block:: text

   closure: after  setup WNS     5.0 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS     6.8 ps at SS,     0.7 ps at FF, 0 endpoints
   closure: after  18 slew misses, 8 data nets over 90 ps at SS

Setup and hold now hold from the estimate to the routed result, but 18
pins on 8 nets are over 90 ps (worst ``_104440_/C2`` at 97.5 ps). Each was
compared with the base database at the same loads, with the base's own
extraction and the ECO SDC (an OpenROAD session run by hand on both
databases after the run). One net is a new repair buffer's
(``wire64552``, 97.5 ps). Every other one is a net that the repair did not
change and that was routed again because it lay on or over changed cells: same
driver, same loads, the driver's output slew within 5 ps, and its load
slews 4 to 18 ps higher than in the base. ``net44977`` (a BUFx10 driving
15 loads) went from 72.5 to 73.7 ps to 90.5 to 91.2 ps, with its wire
capacitance from 10.76 to 11.66 fF, so the rerouted wire is more
resistive as well as longer.

4. Run eco5, second round
=========================

The second round repairs these nets on the first round's routed result
with the same settings, so that only the few nets around its changes are
routed again.

repair_design does not repair ``_104440_/C2``'s net, although it reads the
net's extracted 97.5 ps: it buffers from a Steiner estimate, which sees
61 um of wire from a BUFx12f and no miss, while the routed wire runs
95 um with 62 vias (the base's own wire for that load had run 128 um with
24 vias at 87.7 ps). A second round without a remedy for this
(commit 195ef58) was stopped in its routing session, since its estimate
after repair still showed that pin at 97.5 ps. The second round that the
target now runs splits each net still over 90 ps after slew repair with a
BUFx4f halfway between its driver and its slow loads (commits e9c1faa
and 420d6a1; the command crashed without names for the new buffer and
net).

.. code-block:: text

   closure: 734 nets under 90 ps on paths under 25 ps of setup slack kept out of slew repair
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0038] Inserted 70 buffers in 43 nets.
   closure: 1 nets over 90 ps after slew repair split by a buffer
   [INFO RSZ-0032] Inserted 5 hold buffers.
   closure: 76 cells inserted, resized or moved, 0.09% of 85459 base standard cells
   closure: repair setup WNS     5.0 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: repair hold WNS     6.8 ps at SS,     2.0 ps at FF, 0 endpoints
   closure: repair 0 slew misses, 0 data nets over 90 ps at SS
   closure: 123 nets to route again, 19 of them with guides from their old wires
   closure: 241 routed nets over changed cells routed again, 186 of them with guides from their old wires

The routing session took 19.4 minutes at 15.7 GB. The stage's own
extraction of the routed result:

.. code-block:: text

   closure: after  setup WNS   -11.2 ps, TNS     -11.2 ps, 1 endpoints at SS
   closure: after  hold WNS     6.2 ps at SS,     0.7 ps at FF, 0 endpoints
   closure: after  1 slew misses, 1 data nets over 90 ps at SS

The one pin over 90 ps is ``_081071_/B`` at 90.02 ps. The setup miss is
the split net's own path, from a context's ``state[3]`` in walk pipe 2 to
the end unit's ``end_result_index[5]``, which had 17 ps of slack after the
first round. The new BUFx4f (``slew_split65072``) drives 9.8 fF, most of it
wire, at 37.7 ps of slew and 58.7 ps of delay, so the split cost the path
about 28 ps against its estimate:

.. code-block:: text

   10.7   20.3   37.8 1194.8 v wire64552/Y (BUFx12f_ASAP7_75t_R)
    9.8   37.7   58.7 1253.6 v slew_split65072/Y (BUFx4f_ASAP7_75t_R)
    0.7   17.5   68.1 1321.7 v _104440_/Y (OA222x2_ASAP7_75t_R)
                      -11.2   slack (VIOLATED)

5. Run eco5, third round
========================

Every ECO and closure round so far lost setup from its estimate to its
routed result on the paths it touched (run eco5's first round 3.3 ps,
its second 28 ps on the split path). The third round repairs the second
round's routed result with the same settings and 5 ps of setup margin
(commit aa14cec, variant ``eco_setup``).

.. code-block:: text

   [INFO RSZ-0038] Inserted 14 buffers in 9 nets.
   [INFO RSZ-0040] Inserted 2 buffers.
   closure: 27 cells inserted, resized or moved, 0.03% of 85535 base standard cells
   closure: repair setup WNS     5.6 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: 51 nets to route again, 27 of them with guides from their old wires
   closure: 80 routed nets over changed cells routed again, 76 of them with guides from their old wires

Its routing took 11.4 minutes at 12.2 GB, and its routed result:

.. code-block:: text

   closure: after  setup WNS     3.6 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS     6.3 ps at SS,     0.7 ps at FF, 0 endpoints
   closure: after  2 slew misses, 1 data nets over 90 ps at SS

Setup and hold are met. Two pins of one net are over 90 ps
(``place45857/A`` at 90.04 ps and ``_104746_/A2`` at 90.01 ps).

6. Run eco5, fourth and fifth rounds
====================================

The fourth round repairs slew alone on the third round's routed result
(commit 32a624d, variant ``eco_slew``): no setup margin, since the routed
result meets setup, and no hold margin, since each round's 2 ps of hold
margin buffered again the few endpoints that routed at +0.7 ps. It
inserted 5 buffers and routed 8 nets and 20 neighbours again in 6.5
minutes at 6.7 GB:

.. code-block:: text

   closure: after  setup WNS     2.5 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS     6.3 ps at SS,     0.7 ps at FF, 0 endpoints
   closure: after  2 slew misses, 1 data nets over 90 ps at SS

The two pins over 90 ps (``place56695/A`` and ``place56690/A``, both
92.01 ps) belong to another net routed again around its changes, so the
round moved the miss and did not remove it. A fifth round with the same
settings ran on its result (commit 5b09cb4, variant ``eco``). It inserted
2 buffers on the 2 nets over its 86.4 ps aim and routed 3 nets and 5
neighbours again in 2.2 minutes at 4.4 GB:

.. code-block:: text

   closure: after  setup WNS     2.3 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS     6.3 ps at SS,     0.7 ps at FF, 0 endpoints
   closure: after  0 slew misses, 0 data nets over 90 ps at SS
   closure: after  hold endpoints at FF, 118 under 5 ps, 567 under 10 ps

This is the ECO revision's database. The flow's final report and GDS on
it took 13 minutes.

7. Rounds
=========

The table below gives each round of run eco5: cells changed in the
round, nets routed again (touched and over changed cells), the stage's
own figures at its routed result, and the time of its three sessions.
Setup is at SS and hold at FF with 10 ps of uncertainty.

====== ======= =========== ========= ======== ============== ==========
Round  Cells   Nets routed Setup     Hold     Pins over      Time (min)
       changed again                          90 ps at SS
====== ======= =========== ========= ======== ============== ==========
first  452     1,965       +5.0 ps   +0.7 ps  18 (97.5 ps)   55.7
second 76      364         -11.2 ps  +0.7 ps  1 (90.02 ps)   31.3
third  27      131         +3.6 ps   +0.7 ps  2 (90.04 ps)   23.8
fourth 5       28          +2.5 ps   +0.7 ps  2 (92.01 ps)   19.6
fifth  2       8           +2.3 ps   +0.7 ps  0              13.3
====== ======= =========== ========= ======== ============== ==========

The five rounds and the final report took 2 h 37 min. The rounds' cells
add up to 562; a cell changed in two rounds counts in each.

8. Sign-off
===========

``signoff run build/lead/s12/ucm_slice_eco.toml -j 11 --record`` (the
project's ``signoff/ucm_slice_eco.toml`` with its paths under
``build/full2``) read the fifth round's database and GDS after the pending
rows for the ECO revision's slack and electrical checks had been removed.
It ran in 35 minutes beside the ECO's own checks and views:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst _105585_/B1 0.08688 ns (at most 0.09)
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.002317 ns (at least 0), u_walk_core.u_end.end_context[0]$_DFFE_PP_/QN
           to u_walk_core.u_end.end_depth[3]$_SDFFCE_PN0P_/D
           hold/func/FF: 0.00066 ns (at least 0), u_walk_core.u_end.end_pointer[6]$_SDFFCE_PN0P_/QN
           to u_walk_core.u_end.end_pointer[7]$_SDFFCE_PN0P_/SI
   PASS  goals        6 of 6 items passed
           eco_changed_cells_pct: 0.66464 (at most 4)
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS ucm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: 551 cells added, 11 resized and 3 moved against the base
(565, 0.66% of 85,009), 2,359 nets routed again, 85,560 standard cells,
79.6 mW at TT on the workload, IR drop 1.23% on VDD and 1.17% on VSS,
5.026 node steps per cycle on the final netlist (4.95 with long paths).
The figures went to ``runs/signoff.csv`` beside the base revision's.

``signoff run build/lead/s12/ucm_slice_eco.toml -j 12 --release`` then ran
on the same database in 35 minutes and gave SIGNOFF PASS (30 checks, the
record check's 28 figures within 2% of ``runs/signoff.csv``). The base
revision's ``--release`` run (run closure7's database, four threads)
gave SIGNOFF PASS with 29 checks.

9. Own checks and views
=======================

``make check-layout clock-targets eco-candidates check-floorplan-final
netlist-scan-shift netlist-four-state WORK=build/full2 CHECK_VARIANT=eco``
on the fifth round's database: no signal net without wires, nothing of
the slice on M7 in the bands (1,838 tracks free), hold buffers 2.14% of
the standard-cell area, SLVT 7.89%, port registers within 32.8 ps of the
``clk`` mean (``u_result_unit.format_slot[0]``) and 24.9 ps of the
``lite_clk`` mean, 124 ECO candidates, the floorplan check, the scan
shift simulation of all eight chains and the four-state simulation
(138 s) pass. Clock skew (103.7 ps) and insertion (431.8 ps) miss the
plan, as in the base, and ``clock-targets`` fails on them.

``make views REVISION=eco``, ``make check-views REVISION=eco`` and ``make
check-views-fails REVISION=eco`` passed: 208 checks of the views and flat
timing, both read-back sessions (85,572 instances in the netlist) and every
broken copy refused. The views allow ``lite_clk`` 30.4 ps before to
23.5 ps after ``clk`` at FF, within the 20 ps both ways that the
integration notes ask.

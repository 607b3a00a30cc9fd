===============================================================================
Run clean4: make signoff from a clean checkout in the frozen outline
===============================================================================

1. Run
======

Run clean4 is ``make signoff`` on a fresh clone of commit 7dcaa89, with an
empty ``HOME``, started at 15:50 UTC on 27 December. The commit holds the
fixes of run clean3's misses: the floorplan keeps the frozen core, a port
register moves only onto a clock net that already spans it, and the base
revision's first round sizes up a clock driver that is slow with every slow
load near it. A CI trial (nice 10) ran beside its placement and tree. The
run stopped in the base revision's first round, on one routing violation.

2. Flow to GDS
==============

The steps' wall times from ``times.txt``, against run clean3:

==================== ============ ==========
Step                 Wall (s)     Run clean3
==================== ============ ==========
synth                138          213
floorplan            135          216
place                631          1,044
cts                  428          632
grt                  1,770        1,754
route                2,084        3,081
finish               394          685
gds                  13           23
Flow to GDS          5,593        7,648
==================== ============ ==========

The die is 357.210 x 224.640 um, and the netlist starts at 46.13%. The
placement database equals the CI trial's, bit for bit (eight threads
both). The CI trial's synthesis ran faster too, so part of the gain is the
machine's speed on this day.

The flow's own reports, against run clean3's (a wider die):

=================================== ============== ==============
Figure                              Run clean4     Run clean3
=================================== ============== ==============
Placed worst slack at SS (ps)       +27.0          +16.0 (run flags1)
Global-route WNS at SS (ps)         -23.1          0.0
Global-route TNS (ps)               -269.7         0.0
Routed WNS at SS, final report (ps) -40.8          -23.8
Routed TNS (ps)                     -679.8         -185.8
=================================== ============== ==============

Global routing left no overflow, with the band's M2 at 60.6%, M3 at 51.3%
and M4 at 62.7% (run clean3: 59.5%, 50.2% and 59.0%). The flow's checks
passed in 327 s. The routed database is rougher than run clean3's: the
closure stage read 211 pins over the 120 ps slew limit and 340 data nets
over 90 ps at SS, where run clean3's first round had read no slew miss.
The cause of that difference was not looked into.

3. First base round
===================

The first round (``closure_tree``) read the flow's database and made these
clock edits:

.. code-block:: text

   closure: clock driver u_slot_table.g_record\[17\].u_gate.u_icg at 104.6 ps goes from ICGx5_ASAP7_75t_L to ICGx8DC_ASAP7_75t_L
   closure: clock driver u_walk_core.g_pipe\[4\].u_group.g_context\[3\].u_context.u_walk_gate.u_icg at 106.6 ps goes from ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
   closure: 28 clock buffers inserted, 5 clock drivers resized, 0 port registers moved, 0 capture delays, 55 clock nets to route again

Its repair then estimated +0.4 ps of setup at SS and +5.0 ps of hold at FF,
with 752 changed cells (662 inserted, 90 resized, 20 moved). Detailed
routing of the touched nets took 18 min at 27.7 GB and ended with one
violation that 64 iterations did not clear:

.. code-block:: text

   violation type: Short
           srcs: net:_025334_ net:net56675
           bbox = (116.0590, 113.9760) - (116.0960, 113.9940) on Layer M2

``net56675`` was a held net: its M2 wire passes beside a changed cell
without covering it, so the round kept it as a fixed special wire, and the
touched net ``_025334_`` found no way past it. The result session stopped
on the violation, which ended ``make signoff``.

Commit a2a415c runs such a round once more, with the held nets of the
violations routed again from their guides instead of held.

4. The round's second attempt
=============================

The second attempt was tried by hand on run clean4's databases with the
scripts of commit a2a415c (``make closure-attempt`` with the two nets of
the violation in the release list, written by the same grep that
``make closure-stage`` runs; the stage's own retry has not yet run end to
end). Its repair made the same 752 changes,
the release list put ``net56675`` among the touched nets, and detailed
routing took 24 min at 26.1 GB and ended with no violation. The routed
result lost far more against its estimate than run clean3's first round
(estimate +0.4 ps, routed -18.0 ps):

.. code-block:: text

   closure: 0 violations after detailed routing
   closure: after  setup WNS   -69.4 ps, TNS   -2073.5 ps, 109 endpoints at SS
   closure: after  hold WNS    -1.7 ps at SS,   -19.1 ps at FF, 32 endpoints
   closure: after  27 slew misses, 85 data nets over 90 ps at SS

The worst path runs from the core reset synchronizer's second stage,
clocked at 412.1 ps, through fourteen buffers of the reset's fanout to the
enable of group 2's context 4 walk gate (an ICGx8DC, with 64.5 ps of
setup), clocked at 229.6 ps at the top of its branch. The round's repair
session timed the 55 clock nets that it had edited by their placement
estimates. A repair-session trial with a script change, not committed,
that left nets without wires out of the file it read back gave the same
figures after the clock edits to 0.1 ps, since the extraction writes no
entry for such nets. Those estimates read a moved register's clock pin at
15.4 ps where the routed net gave 68.0 ps in run clean3. The gap between
estimate and routed result was not looked into further, and the later
rounds did not run on this result.

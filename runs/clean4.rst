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
setup), clocked at 229.6 ps at the top of its branch. This record first
took the session's figures for placement estimates of the 55 clock nets
that it had edited; section 5 shows that those nets had no wire at all in
the session. The later rounds did not run on this result.

5. Cause of the gap
===================

Three timing sessions were run by hand on this result (``6_1_fill.odb``
of variant ``closure_tree``), each with the closure stage's own setup
(``closure_common.tcl``, the SDC of the base revision):

- routed: the result's own SPEF, as the result session reads it;
- wireless: the 3,025 nets that the round routed lose their wires again,
  and the session estimates, extracts and reads the SPEF back as the
  repair session did after its clock edits;
- merged: as wireless, with the extraction of commit 1766998 (below).

The split net ``clock_split_27_net64715`` (a BUFx16f driving eight leaf
buffers over 89 um, from (163, 86) down to (169, 22)) and the path to the
walk gate's enable read:

==================================== ======== ========= ======
figure                               wireless merged    routed
==================================== ======== ========= ======
wire capacitance of the split net    0.0 fF   18.35 fF  22.3 fF
reset synchronizer's clock pin       339.9 ps 402.8 ps  412.1 ps
slack of the reset path at SS        +130.6   -19.0     -69.4
worst setup at SS                    -3.3     -19.0     -69.4
==================================== ======== ========= ======

The extraction writes a net only if it has a wire, and the timer takes a
SPEF as the whole of a corner's parasitics: a net that the file lacks is
timed with its pin loads only, whatever estimate it had before, and a
second SPEF read for the same corner replaces the first (tried: the
split net read 0.0 fF again with the placement estimate read first). So
every clock net that a round edits was timed with no wire until it was
routed, which is also how run clean3's session read 15.4 ps at the moved
port register. The nets that repair itself creates are estimated by the
repair as it goes, and read 17.2 fF in a trial buffer insertion on the
split net.

Commit 1766998 writes the placement estimate of every net without a wire
(``estimate_parasitics -placement -spef_file``), adds those nets to a copy
of each corner's extracted SPEF in its units (``flow/spef_estimates.tcl``,
tested by ``make spef-estimates-test`` on hand-written cases and seven bad
inputs) and reads that copy. A routed database has no such net (none in
this run's flow database), so only sessions after clock edits change.

The merged session still reads the reset path 50.4 ps faster than routed:
the launch clock 9.3 ps, and the rest on the data nets that the round's
repair buffered (``wire64932`` to ``wire64931``: 34.8 ps of slew at the
estimate, 68.4 ps routed), which routed longer through the band than
their estimates. The split itself chained eight leaves over 89 um, as the
split's grouping joins loads within 50 um of each other without a bound
on the group's span; its far leaf came to 91.1 ps of input slew routed.
Neither has been changed.

6. Trials of the first round with the fixes
===========================================

Two trials of the first round ran on this run's flow database, each from
a work tree: trial1 with commit 5b2f420 (edited clock nets estimated,
split groups bounded in span, port register moves undone when they leave
a worse offset), routed by ``make closure-stage`` on 14 threads; trial2
with commit 2922e1a (the undo gives back the routed wires), repair
session only, on four threads.

- Clock edits (trial1): 31 splits and two clock drivers sized up (28 and
  five before the bound on the groups' span). The port registers on
  ``clk`` came to at most 49.9 ps from the mean with the splits in place
  (41.0 ps when the split nets read no wire). The moves of 23 port
  registers up from their leaves left 70.9 ps, and were undone; with the
  restored nets timed from placement the session read 60.3 ps, and
  trial2, with their routed wires given back, read 49.9 ps again.
- Repair (trial1): 1,247 cells inserted, resized or moved (1.46%; 752
  before). After the clock edits 322 endpoints missed hold (-24.9 ps at
  FF) and 651 were under 5 ps at FF, against 92 (-59.4 ps) and 184 when
  the edited nets read no wire. Estimate after repair: +0.4 ps of setup,
  +5.0 ps of hold at FF.
- Routing (trial1): 28.9 min at 29.0 GB, then the same M2 short as runs
  clean4 and clean5, between ``_025334_`` (routed again, since repair gave
  it a new load) and the held ``net56675``. The two nets are the output
  and the input of one INVx4 (``_075683_``), and the held net's via lands
  on the input pin beside the output pin's new access. The stage's retry
  started as it should (commit 7ed30e5) and was stopped by hand, so that
  its routing would not meet run clean6's detailed routing in memory.
- Routed figures of the first attempt, from a timing session on its
  routed database with the held wires given back (the result session
  stops on the violation before its figures): setup -51.0 ps (TNS
  -911.6 ps, 79 endpoints) at SS, hold -10.1 ps at FF, 16 slew misses,
  76 data nets over 90 ps.

The worst paths are again the core reset synchronizer's, now clocked at
431.3 ps, to the enables of clock gates clocked at about 230 ps (the key
input buffer's skid gate, an ICGx8DC with 84.4 ps of setup at -51.0 ps;
walk gates of groups 2 and 5 at -44.9 to -20.0 ps). In the flow's own
routed database the synchronizer is clocked at 400.3 ps, 32.9 ps of it in
the pad buffer that the tree's branch balance put ahead of its group, and
its paths to three of those gates keep +21.8, +3.2 and +9.9 ps. Commit
e8f899f leaves the reset synchronizers' groups unpadded.

===============================================================================
Run clean7: the flow again from a clean clone, and trials of the global route
===============================================================================

1. Run
======

Run clean7 is ``make signoff`` on a fresh clone of commit c518e93, with an
empty ``HOME``, started at 14:28 UTC on 28 December with the step list cut
to the flow's stages (``SIGNOFF_STEPS="synth floorplan place cts grt
route finish gds"``), so that its stamps hold for a later ``make signoff``
in the same clone. The build folders of run clean6 were gone, so the flow
had to run again before any closure trial. It ran alone on the machine,
apart from the short trial sessions of section 3 beside its global and
detailed route.

2. Flow to GDS
==============

The steps' wall times from ``times.txt``, against run clean6 (which had a
CI trial and timing sessions beside it):

==================== ============ ==========
Step                 Wall (s)     Run clean6
==================== ============ ==========
synth                123          142
floorplan            117          140
place                548          662
cts                  384          513
grt                  1,352        2,068
route                1,823        2,293
finish               360          514
gds                  13           17
Flow to GDS          4,720        6,349
==================== ============ ==========

The placement database equals runs clean4's to clean6's (sha1 9e53798).
The flow's own reports equal run clean6's: global route -41.07 ps of
setup at SS (TNS -1,183.61 ps), final report -55.38 ps (TNS -1,912.42 ps).

3. Trials on the flow's databases
=================================

Each trial is a short OpenROAD session on this run's databases, outside
the project (not committed); its figures are the guide boxes per layer
that the session printed.

Clock layers of an edited trunk net. The session reads a database,
starts the incremental global route, moves three of
``clknet_3_1_0_clk``'s loads (two leaf buffers and a clock load cell)
3 um to the right, ends the incremental route and counts the net's guide
boxes per layer. The net has 11 pins, so 11 boxes on each of M1 to M3 are
its pin stacks; more on M2 or M3 is routing below the clock layers
(M4 to M7):

=============================================== ==== ==== ==== ==== ====
Database and setting                            M2   M3   M4   M5   M6
=============================================== ==== ==== ==== ==== ====
flow's guides before any edit                   17   14   37   37   14
global route database (no wires), as set        11   11   25   9    0
routed database, as set, wire left to router    11   32   21   10   3
routed database, as set, wire destroyed first   11   33   21   10   3
routed database, every wire detached first      11   11   25   9    0
routed database, layer derating 0               11   11   29   18   3
=============================================== ==== ==== ==== ==== ====

"As set" is the platform's global-route setting, which derates every
layer's capacity by 25%. On the routed database the routed wires are
counted as obstructions on top of that, and the rerouted trunk took 21
boxes of M3 beyond its pin stacks; with the derating at 0, or with no
routed wire left, it kept to M4 and M5. Whether the script or the router
removed the net's own wire made no difference. This is the likely cause of
run clean6's first round routing clock nets on M2 and M3 (section 3 of
its record); commit 0b420b3 sets the derating to 0 in the closure
stage's incremental route. A round with it has not run, so its effect on
the round's routed timing, on the detoured data-net tail and on the
detailed router's violations is not known.

Guides for a net that the incremental route leaves without any. Commit
4c10d1f gives such a net guides from its old wire, if the session kept
one, and from its pins' cells on M1 to M3, or else over its pins'
bounding box on M1 to M3. Tried by clearing the guides of three nets and
calling the stage's procedure on them:

- On the global route database (no wires): the record gate's leaf net of
  run clean6's fourth round (23 pins), ``clknet_leaf_55_clk`` (6) and
  ``clknet_3_1_0_clk`` (11) each took one box on each of M1 to M3, and
  every pin lay inside its M1 box.
- On the final database, with each net's wire copied, detached and
  destroyed first: 260, 196 and 270 boxes from the old wires and the
  pins' cells, again with every pin inside an M1 box.

That the detailed router routes such a net from these guides has not been
tried.

4. The first round's global route with commit 0b420b3
=====================================================

The first base round ran in this run's clone at commit 0b420b3 (eight
threads, 16:00 UTC), with a line added outside the repository that
printed the edited clock nets' guide boxes after the incremental global
route and then ended the session; the round's routing therefore did not
run, and the stage stopped on the missing database as expected. Its clock
edits and repair equal run clean6's first round: 32 splits, two clock
drivers sized up, seven port register moves undone (70.4 ps against
51.1 ps), 1,288 changed cells (1.50%), and the estimate at +0.1 ps of
setup and +5.0 ps of hold at FF. The repair session took 617 s at 5.2 GB.
Guide boxes per layer:

============================ ===== ===== ===== ===== ===== ===== =====
Nets                         M1    M2    M3    M4    M5    M6    M7
============================ ===== ===== ===== ===== ===== ===== =====
``clknet_3_1_0_clk``         8     8     8     25    23    8     1
``clknet_leaf_55_clk``       5     5     5     9     7     1     0
all 57 edited clock nets     243   264   264   536   446   128   6
============================ ===== ===== ===== ===== ===== ===== =====

In run clean6's round the first net had 63 M2 and 55 M3 boxes and the
second 48 on M2. Here both hold M2 and M3 at their pin stacks only, and
over all edited clock nets M2 and M3 hold 21 boxes each beyond the M1
count. Whether the routed round keeps its estimate has not been seen.

5. The first round routed with commit 0b420b3
=============================================

The same round ran again in the clone at commit 0b420b3 with its routing
(``make closure-round-tree``, started 16:12 UTC, exit 0). Its clock edits
and repair were those of section 4. Routing took 1,023 s at 29.3 GB, and
the result session 144 s. The stage's own figures of its routed result:

.. code-block:: text

   closure: after  setup WNS    -6.2 ps, TNS     -14.2 ps, 6 endpoints at SS
   closure: after  hold WNS    14.5 ps at SS,    -0.2 ps at FF, 1 endpoints
   closure: after  6 slew misses, 56 data nets over 90 ps at SS

Run clean6's same round, with the same edits and repair, routed at
-185.7 ps of setup (TNS -25,977 ps), -104.9 ps of hold at FF and 75 slew
misses. The wire of the data nets, the port-register offsets on the
routed tree and the later rounds have not been read or run.

===============================================================================
Run clean5: make signoff at commit a2a415c, stopped by the round's retry
===============================================================================

1. Run
======

Run clean5 is ``make signoff`` on a fresh clone of commit a2a415c, with an
empty ``HOME``, started at 18:01 UTC on 27 December. The commit adds a
retry to each closure round: a round whose detailed routing leaves
violations runs once more, with the nets of those violations routed again
instead of held. The flow reached GDS and the IR feed points at 19:28; a
stop ended the run about three minutes later, in the flow's checks and
the first base round, which started beside them. The same call of
``make signoff`` in the same clone went on at 19:43 from those two steps,
as the step stamps allow.

2. Flow to GDS
==============

The steps' wall times from ``times.txt``:

==================== ============ ==========
Step                 Wall (s)     Run clean4
==================== ============ ==========
synth                123          138
floorplan            118          135
place                593          631
cts                  450          428
grt                  1,606        1,770
route                1,936        2,084
finish               375          394
gds                  12           13
Flow to GDS          5,213        5,593
==================== ============ ==========

The placement and tree databases equal run clean4's bit for bit. The
global-route database differs from run clean4's, with stage logs that are
equal line for line apart from times; the routed database's figures that
the first round read were the same as run clean4's to the last digit
(setup -40.8 ps, TNS -679.8 ps, 50 endpoints; hold -67.7 ps at FF; 211
slew misses and 340 data nets over 90 ps). The flow's checks
(``signoff-flow-checks``) passed in 318 s.

3. The first base round
=======================

The round made the same edits as run clean4's: 28 clock splits, five clock
drivers sized up, no port register moved, then 752 cells inserted, resized
or moved (0.88%), with the repair's estimate at +0.4 ps of setup and
+5.0 ps of hold at FF. Detailed routing of the touched nets took 20.3 min
at 27.8 GB and left the same violation as run clean4's:

.. code-block:: text

   violation type: Short
     srcs: net:_025334_ net:net56675
     bbox = (116.0590, 113.9760) - (116.0960, 113.9940) on Layer M2

The round's retry did not run. The result session reported the violation
through Tcl's error, which reached the log as
``Error: closure_finish.tcl, 134 closure: detailed routing left 1
violations``, and the stage looked for ``closure: detailed routing left``
at the start of a line. ``closure-round-tree`` failed after 1,578 s, and
with it ``make signoff``. The retry had been tried by hand on run clean4's
round, by calling the attempt directly, so the stage's own shell had not
run before.

4. Fixes
========

- 7ed30e5: the result session prints the line itself before the error,
  and a release list with no net is removed before the stage fails.
  ``tests/closure_retry_test.sh`` runs the stage with a stand-in attempt
  over five outcomes (routed; violations then routed; violations twice;
  another error; a report naming no net); at a2a415c it fails six checks.
- 1766998, found while this run routed (``clean4.rst``, section 5): the
  clock nets that a round edits are timed from their placement estimates
  instead of with no wire.
- 5b2f420 and 2922e1a, found in a repair-session trial of the first round
  with 1766998: split groups are bounded in span, and a port register move
  set that leaves a clock's worst port offset larger is undone.
- 20cda23: the steps' stamps hold while the files a step reads are
  unchanged, so that a fix of the closure scripts no longer reruns the
  flow's stages.

None of these ran in this run, which ended at its first base round. No
sign-off ran.

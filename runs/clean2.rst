===============================================================================
Run clean2: make signoff from a clean checkout, stopped after routing
===============================================================================

1. Run
======

Run clean2 was ``make signoff`` on a fresh clone of commit 83889e6, with an
empty ``HOME``, started alone on the machine. Commit 83889e6 added to run
clean1's flow the ECO rounds' changes: a round whose base round already met
every limit takes its result, a further pass ends once a pass changes no
cell, the hold split from the ``eco_setup`` round on, and the ECO
sign-off's own checks beside the command. Nothing before the ECO's rounds
changed, so the flow and the base revision's rounds were to repeat run
clean1's.

It was stopped at 09:59 UTC on 27 December, in the flow's ``finish``
stage, once run flags1 had shown the end unit's and refill unit's
round trips removed at global route. Run clean3 took its place at the
change.

2. Stage times and checksums
============================

The steps' wall times, from ``times.txt``. The placement and the tree ran
alone, global route and routing beside run flags1 (four threads) and
its probes.

==================== ============ ==========
Step                 Wall (s)     Run clean1
==================== ============ ==========
synth                171          244
floorplan            174          227
place                857          1,086
cts                  568          748
grt                  1,711        1,820
route                3,365        3,358
==================== ============ ==========

The stage databases equal run clean1's through the tree and differ from
global route on:

.. code-block:: text

   stage                run clean2             run clean1
   3_3_place_gp         21e332e65e708796d52a   21e332e65e708796d52a
   3_5_place_dp         d5ac7a52db79a3b594a4   d5ac7a52db79a3b594a4
   4_1_cts              2341d9c7baa32fd5743c   2341d9c7baa32fd5743c
   5_1_grt              0289ef10daf7510f5412   cbd7a90574bc81481a9d

The cause of the global-route difference was not looked into. The flow's
global-route report read -34.9 ps of setup (TNS -154.2 ps), on a context's
``node`` register to the refill unit's ``refill_slot[1]``.

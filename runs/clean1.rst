===============================================================================
Run clean1: make signoff from a clean checkout
===============================================================================

1. Run
======

Run clean1 is ``make signoff`` on a fresh clone of commit f19c393, with an
empty ``HOME`` and nothing else on the machine at its start, in a folder
of its own (``build/flow`` inside the clone). Its steps run through
``scripts/signoff_steps.sh``, which logs each step's wall time to
``build/flow/steps/times.txt`` and stamps it, so that the same command in
the same clone goes on from the step that a stop cut short.

A first start at commit a1369e8 was stopped after five minutes to run the
base revision's sign-off beside the ECO's rounds instead of after them
(commit 8c3d110). The start at commit 8c3d110 was stopped in its
clock-tree stage to add further passes of each revision's last round
(commit f19c393), once its placement showed that the committed flow does
not make run full2's placement (section 3), on which the rounds had been
set. Its stages up to there gave the same checksums as run clean1's.

2. Stage times
==============

Wall times of the steps, from ``times.txt``; run full2's are the sums of
its stage logs' elapsed times. The flow's stages ran alone
on the machine: detailed routing on 14 threads, the others on 8.

==================== ============ ========== ===========================
Step                 Wall (s)     Run full2  Notes
==================== ============ ========== ===========================
synth                244          289
floorplan            227          275
place                1,086        1,581
cts                  748          849        run full2's tree stage was
                                             run cts5a's
grt                  1,820        2,460
route                3,358        4,942      run full2's ran beside
                                             other work
finish               713          715
gds                  22
power-sources        3                       IR feed points, the same
                                             file as committed
Flow to GDS          8,218
                     (2 h 17 min)
==================== ============ ========== ===========================

3. Checksums against run full2
==============================

The flow prints each stage database's SHA-1. Run clean1's are the same as
run full2's through pin placement and differ from timing-driven global
placement on:

.. code-block:: text

   stage                run clean1             run full2
   1_synth              d17188e02a9bfb05f585   d17188e02a9bfb05f585
   2_4_floorplan_pdn    d2b3ad404525ce37341a   d2b3ad404525ce37341a
   3_2_place_iop        eb46b61814964da9aa0e   eb46b61814964da9aa0e
   3_3_place_gp         21e332e65e708796d52a   a593301f5b9c7c877450
   3_5_place_dp         d5ac7a52db79a3b594a4   3ce462c22fe8fd96bd1d
   4_1_cts              2341d9c7baa32fd5743c   e9ece718b99488c180b9
   5_1_grt              cbd7a90574bc81481a9d   f38a8590c7fe48a57dfe

Run clean1's placement is the one that the CI trials of commits adb97f4
and 03efafe made (the trials whose logs are kept) (``3_3_place_gp`` 21e332e and ``3_5_place_dp`` d5ac7a5), and its
global placement is run full1's. Run full2's placement came from a
placement run of 24 December whose timing-driven pass inside global
placement already ended differently (its rebuffering inserted 12,167
buffers against run clean1's 12,163), with the scan stitching of the work
tree of commit c54e1aa; no committed flow makes it again. Compared instance by instance
(``openroad -python``), run full2's and run clean1's detailed placements
differ in 437 and 527 repair buffers of their own, in the master of 7,956
cells and the location of 77,396. Run full2's clock tree was also the one
of run cts5a (commit 8bbd6d5), before the ``lite_clk`` branches were
balanced (commit 703b586). So the released base revision (run closure7 on
run full2) is not what the committed flow rebuilds, and run clean1 is the
first run of the closure and ECO rounds on the committed flow's own
routed database.

The flow's own final report on run clean1's routed database read a setup
WNS of -26.4 ps (TNS -349.6 ps), against run full2's -39.3 ps (TNS
-678.7 ps); the closure rounds start from there.

4. Closure rounds
=================

(Filled in as the rounds finish.)

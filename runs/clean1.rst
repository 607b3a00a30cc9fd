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

A first start at commit a1369e8 was stopped within two minutes to run the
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

4. Base revision's rounds
=========================

The flow's checks (global-route usage and the failing cases) ran beside
the first round and passed in 9 min 25 s. The four rounds, from each
round's own figures (its extraction with the sign-off's settings; setup at
SS, hold at FF with the base's 5 ps, slew against the base's 120 ps):

=========== ======== ======= ============== ============= ========== ============
Round       Wall     Changed Estimate setup Routed setup  Routed     Slew misses
            (s)      cells   (ps)           (ps)          hold (ps)  (pins)
=========== ======== ======= ============== ============= ========== ============
tree        2,548    691     +0.3           -46.9         -12.6      11
ports       1,929    239     +5.0           -26.5         -19.9      0
wires       1,813    187     +7.8           +2.7          -3.0       0
final       1,724    73      +10.2          +3.5          +3.5       1
=========== ======== ======= ============== ============= ========== ============

Run closure7's rounds on run full2 routed at -24.5, -17.9, -18.6 and
+8.3 ps. Here the first round lost 47 ps from its estimate to its routed
result, on the end unit's paths from ``end_context`` to ``end_pointer``
again (``end_context[3]`` to ``end_pointer[4]``), with hold at FF missing
by 12.6 ps from ``end_depth[3]`` to the result unit's ``lookup_depth[3]``.
The second round's hold miss (-19.9 ps) is a scan input inside the result
unit (``g_entry[0].entry[7]`` to ``format_continue``, whose clock arrives
86.6 ps after the launch's). The third round met setup at +2.7 ps and
left that one hold endpoint at -3.0 ps. The fourth put capture delays on
four leaf groups (12 loads) and routed at +3.5 ps of setup and +3.5
ps of hold at FF, with one pin, ``_104645_/B1``, at 139.2 ps against the
base's 120 ps: a net routed again over the round's changes that came out
slower, as in run eco5. ``scripts/closure_met.py`` read the round as
missing, and the target kept it as ``closure_pass1`` and ran the final
round again on it:

.. code-block:: text

   closure met: no, 1 slew misses (.../logs/asap7/ucm_slice/closure/6_0_closure_result.log)

The further pass (18 changed cells, repair 689 s, routing 433 s) routed at
+10.3 ps of setup at SS and +4.8 ps of hold at FF with no slew miss (two
data nets over 90 ps, which the base allows), and the target took it as
met:

.. code-block:: text

   closure met: yes, setup 10.3 ps at SS, hold 4.8 ps at FF, no slew miss (.../closure/6_0_closure_result.log)

The final round with its pass took 3,134 s, and the four rounds 9,424 s
(2 h 37 min) in all. The base revision's final report and GDS
(``closure-round-finish``) followed.

5. Where the run stopped
========================

The base revision's final report and GDS took 814 s, and the base
revision was closed 5 h 8 min after the run's start (19:53 to 01:01 UTC
on 26 and 27 December). The base revision's sign-off and checks and the
ECO's first round then started side by side, and the session's end
stopped them within minutes, before either wrote a stamp. ``make signoff``
run again in the same clone skips the 15 stamped steps and starts those
again.

Not run: the base revision's sign-off and own checks, the ECO's rounds,
the ECO's sign-off and own checks. So run clean1 has no verdict yet, and
the base revision's figures above are the closure stage's own, not the
sign-off's.

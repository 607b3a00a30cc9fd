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

5. The first start's stop
=========================

The base revision's final report and GDS took 814 s, and the base
revision was closed 5 h 8 min after the run's start (19:53 to 01:01 UTC
on 26 and 27 December). The base revision's sign-off and checks and the
ECO's first round then started side by side, and the session's end
stopped them within minutes, before either wrote a stamp. ``make signoff``
was run again in the same clone, unchanged, with the same ``HOME``, at
01:33 UTC on 27 December; it skipped the 15 stamped steps and started
those two again.

6. Base revision's sign-off and own checks
==========================================

``signoff run signoff/ucm_slice.toml -j 4 --record`` (the step
``signoff-base-checks``, beside the ECO's first two rounds) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1342 s
   PASS  electrical   13 of 13 items passed, 1337 s
   PASS  clocks       16 of 16 items passed, 2465 s
   PASS  mutants      2 of 2 items passed, 5527 s
   PASS  drc          3 of 3 items passed, 5570 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ucm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare, since the clone's folder has no locked
limits beside it (the work tree's own run of ``signoff lock`` compares
them). Its figures, from its ``report.json``:

- setup at SS +10.3 ps in func (``u_allocator.grant[0]`` to
  ``g_pipe[5].u_pipe.issue_q_nibble[3]``), +653.1 ps in shift; hold
  +4.8 ps at FF (``u_row_writer.write_data[141]`` to the key store's
  ``wd_in[13]``), +12.2 ps at SS, +8.2 ps at TT;
- worst data slew 92.2 ps at SS against 120 ps; clock-pin slew 57.1 ps at
  TT against 60 ps; port registers at most 34.3 ps from the ``clk`` mean
  at SS (53.3 ps allowed), 10.6 ps from the ``lite_clk`` mean;
- 84,808 standard cells placed (taps and fill left out), 79.6 mW at TT
  on the workload (59.7 mW in the SRAMs), static IR drop 1.23% on VDD and
  1.51% on VSS, 5.026 node steps per cycle on the final netlist, mutants
  93.3% (85.0% in control).

The sign-off took 5,570 s; the mutants (5,527 s) set its length. The
project's own checks of the same database then ran in the same step
(6,294 s with the sign-off):

.. code-block:: text

   check_floorplan: 0 failed
   SCAN SHIFT PASS                       (all eight chains, 0 wrong bits)
   PASS hold_buffer_area: 2.01% of standard-cell area, under 10% required
   PASS slvt_share: 7.85% of standard cells, under 28% required
   PASS m7_free_share: 1838 free M7 tracks inside the bands, at least 1834 required
   FAIL clock_skew_clk: 125.6 ps among flip-flops, under 40 ps required
   FAIL clock_insertion_clk: latest flip-flop at 447.9 ps, at most 330 ps allowed
   FAIL clock_macro_balance: 125.6 ps among flip-flops and 12 macro clock pins, under 40 ps required
   PASS port_skew_clk: 36.2 ps from the mean at worst, 0 of 394 port registers over 53.3 ps
   PASS eco_candidates: 301 nets and endpoints, under 1000 required
   FOUR STATE PASS                        (3,102 cycles, 156.3 s)
   signoff/ucm_slice.toml: failed: clock-targets

So the base revision is signed off from a clean checkout, and its own
checks pass apart from clock skew and insertion against the plan's
budget, which stay listed in ``signoff/pending`` (run closure7's were
103.0 and 431.7 ps). The step fails on that, as ``make signoff`` is meant
to, and the runner went on with the ECO's rounds and failed at its end.
The ECO candidate count is 301 (2 data nets over 90 ps and 299 hold
endpoints under 10 ps at FF), against run closure7's 188.

7. ECO revision's rounds
========================

The ECO's rounds ran on the base revision's final database at commit
f19c393's settings (eight threads each), beside the base revision's
sign-off for the first two. Each round's own figures (setup at SS, hold
at FF with the ECO's 10 ps, slew against 90 ps on data nets):

=========== ======== ======= ============== ============= ========== ============ ==========
Round       Wall     Changed Estimate setup Routed setup  Routed     Slew misses  Nets
            (s)      cells   / hold (ps)    (ps)          hold (ps)  (pins)       routed again
=========== ======== ======= ============== ============= ========== ============ ==========
eco_repair  4,235    455     +5.2 / +2.0    +5.0          -4.4       52           1,258
eco_split   2,068    76      +5.0 / +2.1    +3.7          -4.2       16           237
eco_setup   1,850    18      +5.3 / +2.0    +5.3          -4.2       0            55
eco_slew    1,505    5       +5.3 / +0.2    +5.1          -4.2       0            13
eco         3,267    0       +5.1 / +0.2    +5.1          -4.2       0            0
=========== ======== ======= ============== ============= ========== ============ ==========

The first round's routing took 54 minutes (1,258 nets routed again, 25 GB
on eight threads), against 42 minutes in run eco5's first round on run
closure7's database, and the first round alone 71 minutes against 56.
Every round met setup and, from the third on, slew; every round
left the same hold endpoint at -4.2 to -4.4 ps at FF:

.. code-block:: text

   Startpoint: u_update_unit.u_registers.g_stage[0].word[12]$_DFFE_PP_ (lite_clk)
   Endpoint:   u_walk_core.g_bank[5].u_bank.u_sram.u_macro (clk), pin wd_in[12]
   clock network delay (propagated)   203.6 (launch)   221.6 (capture)
   inter-clock uncertainty             30.0   (20 ps of port skew and the ECO's 10 ps)
   library hold time                   50.0   (the SRAM's typical-only view)
   slack (VIOLATED)                    -4.2

Each round's hold repair met it by its estimate (+0.2 to +2.1 ps) and
each routed result gave it back unchanged. A probe session on
``eco_setup``'s result (its extracted wires, the ECO's SDC, then
``repair_timing -hold`` as the stage calls it) shows how: repair placed
its buffer on another branch of the launching register's output net and
met the endpoint only through the extra load on that net, read from the
new branch's placement estimate (the register's output from 3.9 to 5.2 fF,
its delay from 37.1 to 40.3 ps); routed over its old guides, the net came
back to 3.9 fF and the path to -4.2 ps. The path itself (a hold buffer,
an inverter and a placement buffer ahead of the pin) never changed.
``scripts/closure_met.py`` read the last round as missing:

.. code-block:: text

   closure met: no, hold -4.2 ps at FF, 1 endpoints (.../logs/asap7/ucm_slice/eco/6_0_closure_result.log)

and the target ran its two further passes, which changed no cell, routed
nothing and gave the same figures (``eco_pass1`` and ``eco_pass2`` kept);
the final round with its passes took 3,267 s, so the ECO's five rounds took
12,925 s (3 h 35 min), and with their final report and GDS (1,228 s) 3 h 56
min, against 2 h 37 min in run eco5.

The final round and its passes changed no cell, yet their repair sessions
read the endpoint at +0.2 ps after repair. So the repair session's own
figure for the path moves without any change on it. The likeliest reading,
not tested here, is that ``repair_timing`` trying and undoing changes
around the path leaves its nets with estimated instead of extracted
parasitics (in the probe, the register's output net read 5.2 fF where its
extraction gives 3.9 fF). The stage's repair figures are
therefore not a safe guide to hold on nets that repair looked at, which is
listed as a weakness; the routed result's own figures and the sign-off
are the judges.

8. Trial hold1: a buffer of its own ahead of the pin
=====================================================

Commit b138931 added ``CLOSURE_HOLD_SPLITS`` to the closure stage (off by
default): after slew repair and before setup and hold repair, every
endpoint under the hold margin at FF by its extracted wires, with at
least 100 ps of setup slack at SS, gets a BUFx2 of its own placed at the
pin, so that the path itself is delayed and the new net is a short one
that routes much as it is estimated. Trial hold1 ran the ``eco_slew``
round's settings with the split on ``eco_setup``'s routed result (a work
tree at commit b138931 reading run clean1's databases, variant
``eco_hold1``, six threads, beside run clean1's last ECO round):

.. code-block:: text

   closure: hold split ahead of u_walk_core.g_bank[5].u_bank.u_sram.u_macro/wd_in[12] (hold -4.2 ps at FF, setup 678.5 ps at SS)
   closure: 1 hold endpoints given a buffer of their own ahead of the pin
   closure: after  setup WNS     5.1 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS    13.9 ps at SS,     0.2 ps at FF, 0 endpoints
   closure: after  0 slew misses, 0 data nets over 90 ps at SS

Six cells changed; repair 9.1 min, routing 6.6 min (5.9 GB), result
7.1 min. The ECO's slew and final rounds now run with the split (from the
commit that adds this section);
the earlier rounds, whose 2 ps hold margin would split every endpoint
under 2 ps, do not. The trial's final report and GDS then ran
(``closure-finish``, 20 min beside other work), and its own checks
(``make check-floorplan-final netlist-scan-shift check-layout
clock-targets eco-candidates netlist-four-state CHECK_VARIANT=eco_hold1``)
gave: floorplan check and scan shift of all eight chains pass, hold
buffers 2.05% of the standard-cell area, SLVT 7.87%, M7 bands free (1,838
tracks), port registers within 36.5 ps of the ``clk`` mean, 209 ECO
candidates, four-state run passes; clock skew 125.9 ps and insertion
448.9 ps miss the plan's budget, as in the base.

9. Base revision's release run and views
========================================

``signoff run signoff/ucm_slice.toml --release -j 4`` in the clone, on
the same database, beside the ECO's rounds (2 h 7 min), gave:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS ucm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record it compared is the one that the ``--record`` run wrote into
the clone's ``runs/signoff.csv``; against the committed record (run
closure7's) it changed setup to 0.010278 ns, hold to 0.004812 ns, power
to 79.6306 mW, cell area to 11,624.6 um2 and wire length to 826,842 um.
The committed record stays run closure7's, since release 1.0 stands on
that database.

``make views REVISION=base`` and ``make check-views REVISION=base`` from
the work tree, reading the clone's base database (``WORK`` set to the
clone's ``build/flow``, views in a folder of their own), built every view
and passed (210 checks of the views and flat timing and both read-back
sessions; 84,820 instances in the netlist). The views allow ``lite_clk``
to reach its port 112.0 ps before to 85.0 ps after ``clk`` at SS (33.4
and 27.6 ps at FF).

10. ECO revision's sign-off
===========================

``signoff run signoff/ucm_slice_eco.toml -j 12 --record`` (the step
``signoff-eco-last``, alone after the base's release run ended) on the
final round's database gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.004199 ns (at least 0), u_update_unit.u_registers.g_stage[0].word[12]$_DFFE_PP_/QN
           to u_walk_core.g_bank[5].u_bank.u_sram.u_macro/wd_in[12]; 1 of 25879 endpoints miss, by 0.004199 ns in all
           fail hold/shift/FF: (the same endpoint)
   PASS  goals        6 of 6 items passed
           eco_changed_cells_pct: 0.65324 (at most 4)
   SIGNOFF FAIL ucm_slice_eco (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures: setup +5.1 ps at SS in func (``u_allocator.grant[26]`` to
``u_refill.refill_byte[2]``), hold +13.7 ps at SS and +7.3 ps at TT,
worst data slew 89.3 ps at SS against the SDC's 90 ps, clock pins at most
57.6 ps at TT, port registers within 36.3 ps of the ``clk`` mean, 551
cells added and 3 resized against the base (0.65% of 84,808), 85,359
standard cells, 79.7 mW, IR drop 1.51%. The stage's own figure for the
miss (-4.2 ps) is the sign-off's to the tenth of a picosecond.

The ECO's own checks then ran in the same step: the floorplan check and
the scan shift of all eight chains pass, hold buffers 2.05% of the
standard-cell area, SLVT 7.87%, 210 ECO candidates, the four-state run
passes; clock skew (125.9 ps) and insertion (448.9 ps) miss the plan's
budget. The step failed on ``signoff-command`` and ``clock-targets``
after 4,019 s, and ``make signoff`` ended with exit status 2 at 06:36
UTC on 27 December.

11. Time
========

The steps on ``make signoff``'s own line (the flow, the feed points, the
base's five closure steps, the ECO's five rounds, the ECO's report and
GDS and the ECO's sign-off and checks) add up to 36,631 s, 10 h 10 min:
8,218 s to GDS, 10,238 s for the base revision's rounds and report,
12,925 s for the ECO's rounds, 1,228 s for its report and GDS and
4,019 s for its sign-off and checks. The flow's checks (565 s) and the
base revision's sign-off and checks (6,294 s) ran beside them. The aim
is well under eight hours. The ECO's rounds (3 h 35 min, two of them
passes that changed nothing) and its first round's routing (54 min) are
the largest gaps against run eco5; the final round's two passes ran only
for the hold miss that the split removed in trial hold1, which no clean
run has yet repeated.

12. Trial hold1's sign-off
==========================

``signoff run build/lead/ucm_slice_eco_hold1.toml -j 4 --record`` in the
work tree of commit b138931, the configuration a copy of
``signoff/ucm_slice_eco.toml`` naming the trial's database (and
``name = "ucm_slice_eco"``), started at 05:04 UTC beside run clean1's ECO
sign-off, and gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 6267 s
   PASS  drc          3 of 3 items passed, 6525 s
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ucm_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures: setup +5.1 ps at SS in func (``u_allocator.grant[26]`` to
``u_refill.refill_byte[2]``), hold +0.2 ps at FF (the key store's
``wd_in[13]`` from ``u_row_writer.write_data[141]``), worst data slew
89.3 ps at SS, 552 cells added and 3 resized against the base (0.65%),
85,360 standard cells, 79.7 mW, IR drop 1.51%. It took 109 minutes on
four threads beside other work. Its record rows went to the work tree's
``runs/signoff.csv``, not the committed one, which stays run eco5's for
release 1.0.

So both revisions of run clean1's base are signed off, the ECO revision
through the trial's round at commit b138931 on the clean run's third ECO
round; neither this nor run clean1 is one ``make signoff`` giving both
verdicts, which needs a clean run at a commit with the hold split.

===============================================================================
Run eco3: the ECO revision on the closed base revision
===============================================================================

1. Run
======

``make closure-eco WORK=build/full2 CLOSURE_CORES=8`` ran the ECO
revision's stage on run closure7's final database (the base revision's
fourth round with capture delays), from a work tree at commit 7d0923c.
The ECO SDC raises hold uncertainty to 10 ps (30 ps between the clocks)
and sets 90 ps on data nets. The stage keeps 2 ps of hold margin and
10 ps of setup margin, times the nets it changes with wire estimates
scaled by 1.25, and leaves the clock tree as it is. It ran beside the base
revision's sign-off and a CI trial.

2. Repair
=========

The stage's own figures before and after repair are below, the latter an
estimate for the changed nets.

============================== ============== ==============
Figure                         Before         After repair
============================== ============== ==============
Setup WNS at SS                +8.3 ps        +10.2 ps
Hold WNS at FF (10 ps)         -0.7 ps        +2.0 ps
Hold endpoints under 5 ps, FF  177            122
Hold endpoints under 10 ps, FF 625            567
Slew misses (90 ps)            13             0
Data nets over 90 ps at SS     4              0
============================== ============== ==============

.. code-block:: text

   closure: 1679 cells inserted
   closure: 103 cells resized
   closure: 33 base cells moved
   closure: 0 base cells removed
   closure: 1782 cells inserted, resized or moved, 2.10% of 85009 base standard cells

Most of the change is slew repair, not hold repair. The 1,679 inserted
cells are named by the repair step that made them: 984 ``wire`` and 627
``load_slew`` buffers from repair_design, 49 ``hold`` buffers and 19
``rebuffer`` buffers from repair_timing (the names of the cells in run
eco3's final database that the base lacks, apart from fill and decap, read
with OpenROAD's Python interface after the run). With a 33% margin on the
design-wide 120 ps, repair_design aims at 80 ps and buffers every net
between 80 and 90 ps as well, although the base revision's closure rounds
had already repaired slew towards 90 ps (a 25% margin), so the closed base
has four data nets over 90 ps at SS, with 13 pins between 90.0 and
93.4 ps, among them the scan-enable inputs of four window gates in walk
pipe 1 and three inputs of one gate each (``_108393_``, ``_108375_``).
Hold with the 10 ps uncertainty needed few buffers, since the worst hold
slack at FF was -0.7 ps before repair.

The crossbar and result nets on M4 to M6, the risk that the plan named,
were already under 90 ps in the base revision; this run does not list
which repeaters the base's rounds placed on them or what each cost the
walk loop's setup.

3. Routing
==========

2,898 nets on changed cells and 3,883 nets over changed cells were routed
again, with every other net held (82,599 nets as special wires with their
patches).
The routing session took 75 minutes on eight threads and peaked at
29.2 GB; its first pass left 13,207 violations, and it ended with 0. The
base revision's sign-off ran beside it, and was stopped and started again
once when the two left 2 GB of memory free.

4. Routed result
================

The stage's own extraction of the routed result:

.. code-block:: text

   closure: after  setup WNS   -35.0 ps, TNS     -61.3 ps, 5 endpoints at SS
   closure: after  hold WNS    11.6 ps at SS,     0.2 ps at FF, 0 endpoints
   closure: after  30 slew misses, 9 data nets over 90 ps at SS
   closure: after  hold endpoints at FF, 129 under 5 ps, 545 under 10 ps

Hold with 10 ps of uncertainty holds from the estimate (+2.0 ps) to the
routed result (+0.2 ps). Setup does not: the worst path runs from
``u_end.end_context[0]`` to ``end_continue``, the end unit's paths that the
base revision closed with capture delays at +8.3 ps. The ECO keeps 10 ps
of setup margin, as the base's last round does, so its repair worked on
these paths, which met setup by less than the margin, and their long
nets came out slower routed than estimated, as in every base round
before the capture delays. The slew misses lie on the same unit's select
nets (``place46167`` and the ``B1`` inputs of the ``end_pointer`` muxes,
up to 121.8 ps), which were routed again around the changed cells. The
ECO revision may not edit the clock tree, so the capture delays are not
open to it. What would be tried next: the ECO with no setup margin, so
that its repair leaves paths that meet setup alone, and fewer nets over
changed cells routed again; neither was run.

5. Sign-off
===========

``signoff run build/lead/s12/ucm_slice_eco.toml -j 4 --record`` (the
project's ``signoff/ucm_slice_eco.toml`` with its paths under
``build/full2``) read the ECO's final database and GDS, with pending rows
for its slack and electrical checks written before the run from the
stage's figures above. It had not finished when this record was
committed (drc and mutants were still running, after 69 minutes); the
checks that had ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 30 pins over; worst place46167/A 0.1218 ns (at most 0.09)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.035018 ns (at least 0), u_walk_core.u_end.end_context[0]$_DFFE_PP_/QN
           to u_walk_core.u_end.end_continue$_DFFE_PP_/D; 5 of 25881 endpoints miss, by 0.06132 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed

In all, 24 checks had passed, among them ir, power, sdc, constrained,
exceptions, crossings, coverage and bench besides those above. Hold
passes at every corner in both modes with the ECO's 10 ps. None of the
30 pins over 90 ps is a pin of the frozen clock tree. The workload on the
ECO's final netlist gives 5.026 node steps per cycle (4.950 with long
paths), as on the base's.

6. Own checks and views
=======================

``make check-layout clock-targets eco-candidates check-floorplan-final
netlist-scan-shift netlist-four-state WORK=build/full2 CHECK_VARIANT=eco``:
chains and floorplan pass, the scan shift simulation of all eight chains
and the four-state simulation (150 s) pass on the final netlist, SLVT is
7.96%, hold buffers 2.12% of the standard-cell area, 1,838 M7 tracks in
the bands free, port registers within 32.8 ps of the ``clk`` mean, and 144
ECO candidates are left. Clock skew (103.6 ps) and insertion (434.7 ps)
miss the plan, as in the base. The hold-buffer share is the same 2.12% as
the base's because the ECO inserted 49 hold buffers only (section 2);
``scripts/check_layout.py`` counts the cells that hold repair names
``hold<N>``.

``make views REVISION=eco`` and ``make check-views REVISION=eco`` built
and passed on the ECO's views (205 checks and both read-back sessions,
86,700 instances in the netlist).

===============================================================================
Run closure7: the four closure rounds with the held patches, and capture delays
===============================================================================

1. Run
======

``make closure WORK=build/full2 CLOSURE_CORES=14`` ran the four rounds of
the base revision's closure stage again from run full2's routed database,
from a work tree at commit 2948128, whose stage scripts add each held
net's router patches to its special wires (commit 01c53f8). The first
three rounds took 1 h 37 min (06:51 to 08:28).

Its fourth round missed setup by 25.0 ps in its own extraction (variant
``closure7_final`` below). A fourth round with 20 ps of setup margin
(variant ``closure_margin``) ran beside it and missed by 11.0 ps. The
fourth round that the closure target now runs adds capture delays
(section 3, commit 7d0923c) and ran from the same third round as variant
``closure``, from a work tree at that commit, with the same settings
otherwise: repair, routing and result sessions in 27 min, then the flow's
final report and GDS.

2. Rounds
=========

The table below gives each round's stage figures: cells changed, the
estimate after repair and the stage's own extraction of the routed
result, setup at SS and hold at FF, and the routing session's time.

============== ======= ========== ========= ========= ========= ========
Round          Cells   Setup,     Hold,     Setup,    Hold,     Routing
               changed estimate   estimate  routed    routed    (min)
============== ======= ========== ========= ========= ========= ========
tree           753     +0.3 ps    +5.1 ps   -24.5 ps  -10.4 ps  25.9
ports          140     +5.6 ps    +5.0 ps   -17.9 ps  -7.3 ps   13.4
wires          116     +10.1 ps   +5.0 ps   -18.6 ps  +4.8 ps   11.9
final, 10 ps   43      +10.0 ps   +5.0 ps   -25.0 ps  +4.5 ps   11.8
final, 20 ps   137     +20.2 ps   +5.0 ps   -11.0 ps  +5.0 ps   21.8
final, delays  69      +10.0 ps   +5.0 ps   +8.3 ps   +4.3 ps   10.7
============== ======= ========== ========= ========= ========= ========

The routing session of the first round peaked at 26.0 GB; the others
stayed between 13.8 and 19.8 GB. The router's own count was 0 violations
in every round. The 20 ps round ran on seven threads beside the 10 ps
round and the capture-delay probe, so its routing time is not comparable.

The third round's routed result, the fourth round with 10 ps and the one
with 20 ps each missed setup on the end unit's paths from ``end_context``
to ``end_pointer`` (``end_pointer[16]`` at -18.6 ps, then -25.0 ps;
``end_pointer[13]`` at -11.0 ps), and the two fourth rounds without
capture delays left seven pins over 120 ps at SS. Each repair had buffered
those paths' long nets again, and each came out 29 to 35 ps slower routed
than estimated. A wider margin did not close them.

3. Capture delays
=================

At SS the capture clock of ``end_pointer[16]`` is timed early and the
launch clock of ``end_context[0]`` late over about 330 ps of separate
tree: the two clock paths part at the tree's second level, so their
latest arrivals are within 1 ps of each other, but setup sees them 47.9 ps
apart, of which 10.7 ps comes back as reconvergence pessimism. The end
unit's registers feed only the result unit's lookup registers, which
leaves each of them 850 to 900 ps of setup slack on its own paths.

The closure stage's capture delays (``flow/closure.tcl``) take each
flip-flop that misses setup or keeps less than the round's margin, whose
own outgoing paths keep 150 ps or more at SS, and which is not clocked
more than 20 ps after its launching flip-flop; a port register only if it
stays within 80% of the port-skew limit of its clock's mean. The taken
flip-flops of each clock net get their clock through one ``BUFx4`` placed
at their centre. In the fourth round it took 24 flip-flops (the end unit's
``end_pointer``, ``end_depth``, ``end_match`` and ``end_continue``, and
four of the refill unit's ``refill_slot`` registers) on five leaf nets:

.. code-block:: text

   closure: capture_delay_1 drives 7 loads of clk_other_leaf_68_net from (292.0, 114.1)
   closure: capture_delay_2 drives 8 loads of clk_other_leaf_72_net from (299.1, 114.5)
   closure: capture_delay_3 drives 2 loads of clk_other_leaf_31_net from (106.5, 119.2)
   closure: capture_delay_4 drives 5 loads of clk_other_leaf_67_net from (291.0, 112.6)
   closure: capture_delay_5 drives 2 loads of clk_other_leaf_28_net from (90.9, 121.2)
   closure: clock  setup WNS    -2.3 ps, TNS      -2.3 ps, 1 endpoints at SS
   closure: clock  hold WNS     7.0 ps at SS,    -1.3 ps at FF, 1 endpoints

The delays alone took setup from -18.6 ps to -2.3 ps and cost hold at FF
(from +4.8 ps to -1.3 ps), which the round's hold repair took back. The
repair then changed 69 cells for +10.0 ps, and the routed result kept
+8.3 ps:

.. code-block:: text

   closure: after  setup WNS     8.3 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: after  hold WNS     8.7 ps at SS,     4.3 ps at FF, 0 endpoints
   closure: after  0 slew misses, 4 data nets over 90 ps at SS
   closure: after  hold endpoints at FF, 2 under 5 ps, 177 under 10 ps

The cause named in run closure1's record, the end unit's registers
placed beside the result unit and far from the groups' pointer logic, is
still there; the delays move the capture edge instead of the registers.
Moving the registers needs the flow from placement again.

4. Sign-off
===========

``signoff run build/lead/s12/ucm_slice.toml -j 4 --record`` (the project's
``signoff/ucm_slice.toml`` with its paths under ``build/full2``) read the
fourth round's final database and GDS, with the pending rows for slack,
routing, drc and lvs removed before the run, and took 88 minutes beside
the ECO's routing and sign-off and a CI trial. Its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS ucm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS meets by 8.3 ps in func mode (the stage's own extraction read
+8.3 ps too) and hold at FF by 4.3 ps in both modes. The routing check
finds no miss, and the drc deck none outside the 14 rules that stock
blocks break too. IR drop is 1.23% on VDD and 1.17% on VSS, power 79.5 mW
at TT on the workload (59.7 mW in the SRAMs), and the workload on the
final netlist gives 5.026 node steps per cycle. Mutants: 93.3% of all,
85.0% in control. An earlier start of the same run, with the four rows
still pending, failed lvs on its stale row ("nothing fails under the
pending row"), and was stopped; a second start was stopped when the ECO's
routing and the sign-off together left 2 GB of memory free.

5. Own checks
=============

``make check-layout clock-targets eco-candidates check-floorplan-final
netlist-scan-shift netlist-four-state WORK=build/full2 CHECK_VARIANT=closure``
on the same database: chains and floorplan pass, the scan shift simulation
of all eight chains passes on the final netlist, SLVT is 7.88% of the
standard cells, hold buffers 2.12% of their area, 1,838 M7 tracks in the
bands are free, port registers lie within 31.9 ps of the ``clk`` mean
(24.6 ps for ``lite_clk``), and the ECO candidates number 188. Clock skew
(103.0 ps) and the latest insertion (431.7 ps) miss the plan's 40 ps and
330 ps, as listed. The four-state simulation of the final netlist did not
finish within its 300 s time-out in that run, beside two sign-offs and the
ECO's routing, and was counted as failed; run again alone it passed in
146 s.

6. Views
========

``make views REVISION=base`` and ``make check-views REVISION=base`` built
the hand-off views from this database and passed (205 checks of the views
against flat timing, and both read-back sessions). The integration notes,
section 7.2, give their clock insertion.

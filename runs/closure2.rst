===============================================================================
Run closure2: the base revision's closure stage on run full2
===============================================================================

1. Run
======

Run closure2 ran the closure stage (``make closure WORK=build/full2``) on
run full2's routed database with eight threads, as the flow variant
``closure`` beside full2's own results. It is the first closure stage whose
detailed routing ran to the end. Four attempts were needed, each stopped or
failed for a cause that the next one removes (section 4). The figures of
sections 2 and 3 are the same in all four, since the stage repeats exactly
up to routing.

2. Clock edits
==============

The stage now edits the base revision's clock tree before its repair, from
the extracted timing at SS (specification, section 7.4). Run full2's
sign-off had failed on 29 clock-net pins over 120 ps under the widest gates
and on one port register 59.5 ps after the mean (53.3 ps allowed).

.. code-block:: text

   closure: clock_split_1 drives 3 loads of u_result_unit.lookup_clk from (255.2, 108.5)
   closure: clock_split_2 drives 2 loads of u_result_unit.lookup_clk from (166.9, 92.6)
   closure: clock_split_3 drives 1 loads of u_walk_core.g_pipe\[4\].u_pipe.node_clk from (186.9, 98.3)
   closure: clock_split_4 drives 3 loads of u_walk_core.g_pipe\[5\].u_pipe.node_clk from (209.4, 107.4)
   closure: clock_split_5 drives 1 loads of clknet_3_5_0_clk from (260.3, 99.0)
   closure: clock_split_6 drives 1 loads of clknet_3_5_0_clk from (292.4, 91.8)
   closure: clock_split_7 drives 3 loads of clknet_3_4_0_clk from (201.8, 82.3)
   closure: clock_split_8 drives 2 loads of slice_clknet_1 from (176.9, 24.4)
   closure: 394 port registers on clk, at most 50.9 ps from the mean of its 11142 flip-flops (limit 53.3 ps)
   closure: port register u_result_unit.beat_truncated$_DFF_P_ at 50.9 ps from the mean of clk (limit 53.3 ps) moves to net59153
   closure: 394 port registers on clk, at most 47.7 ps from the mean of its 11142 flip-flops (limit 53.3 ps)
   closure: 8 clock buffers inserted, 1 port registers moved, 16 clock nets to route again

The lookup gate's net (``u_result_unit.lookup_clk``) ran 90 um west and
east from its ``ICGx8DC`` to nine leaf buffers. Its two far groups now hang
on a ``BUFx16f`` each, halfway out. Its near group, within 25 um of the
gate, is left on the gate. Two trunk nets of the tree builder and two pipe
gates' nets got the same split. ``beat_truncated`` drives an output and
hung on a leaf under the format gate with release-slot flip-flops, 60 um
from the leaf's driver. It moved to that leaf buffer's input net. Its
offset read 50.9 ps with the splits in place (64.6 ps against the mean of
the port registers alone, which the sign-off does not use).

With the eight new clock nets estimated from placement, the edits cost
setup and hold before repair:

.. code-block:: text

   closure: before setup WNS   -39.3 ps, TNS    -678.7 ps, 42 endpoints at SS
   closure: before hold WNS     5.0 ps at SS,    -7.5 ps at FF, 3 endpoints
   closure: clock  setup WNS   -58.2 ps, TNS   -1397.1 ps, 46 endpoints at SS
   closure: clock  hold WNS   -65.7 ps at SS,   -39.0 ps at FF, 81 endpoints
   closure: clock  22 slew misses, 322 data nets over 90 ps at SS

The clock-stage hold paths were not reported one by one in this run.

3. Repair
=========

.. code-block:: text

   closure: 598 cells inserted
   closure: 155 cells resized
   closure: 30 base cells moved
   closure: 753 cells inserted, resized or moved, 0.89% of 84219 base standard cells
   closure: repair setup WNS     0.3 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: repair hold WNS    11.6 ps at SS,     5.1 ps at FF, 0 endpoints
   closure: repair 0 slew misses, 0 data nets over 90 ps at SS
   closure: repair hold endpoints at FF, 0 under 5 ps, 221 under 10 ps
   closure: 1500 nets to route again

No pin is over the slew limit at this estimate, clock pins included, where
full2's estimate without the clock edits left seven.

4. Detailed routing
===================

Run closure1 had shown that the router, given a routed database with a few
unrouted nets, still builds and checks every routing window of the die
with every net's wires: about 40 GB and over an hour for the first pass.
The stage now holds the untouched nets' wires: each such net becomes a
special net whose wires are copied as special wires, which the router reads
as fixed shapes; its own wires are detached and attached again after
routing.

===== ================================ ============================================
Try   Held and rerouted nets           Result
===== ================================ ============================================
a     86,010 held, 1,500 routed        first pass 9 min 23 s, 3,057 violations,
                                       peak 26.1 GB; 486, 296, 86, then 76 left
                                       (64 shorts on M2) through two guide-tile
                                       passes; stopped in the sixth pass
b     63,700 held; 22,310 nets with    1,028,703 violations at half of the first
      M1 to M3 wires within 1 um of a  pass, 32.5 GB; stopped
      changed cell left routed and
      free to the router
c     84,481 held; 1,529 nets with     first pass 15 min 46 s, 7,314 violations,
      M1 or M2 wires over a changed    peak 28.8 GB; 0 violations after the
      cell routed again from their     eleventh pass, 43 min 14 s in all; then
      guides                           the router crashed writing its result
                                       (signal 11 in
                                       ``odb::dbITerm::setAccessPoint``)
d     as c, the router in a session    the same passes to 0 violations in 43 min;
      of its own (8 threads)           the same crash while writing
e     as d, every instance pin's       see section 5
      preferred access points
      cleared first; 14 threads
===== ================================ ============================================

In try a, the 76 stubborn violations lay where a held wire covered the pins
of a new or resized cell, which the router could not rip up. Try b left such
nets routed but not held, and beside held wires the router then reported
violations by the million. Try c routes those nets again from their guides
instead, which converged. The crash in try c came after routing, in the
same session as the incremental global route, and no routed result was
written. Try d runs the router alone: the stage writes
``6_0_closure_placed.odb`` with the held nets and their wires' ids
(``closure_held.txt``), the routing session writes
``6_0_closure_routed.odb``, and a third session gives the held nets their
wires back, checks the routing and writes the result.

The result session was tried alone on full2's own final database, with no
held nets and an empty violation report: it read back full2's sign-off
figures (-39.3 ps setup at SS, -7.5 ps hold at FF, 29 slew misses) in
4.5 minutes.

Try d crashed at the same place. ``pin_access`` alone on the placed
database (``6_0_closure_placed.odb``) crashed the same way after 6 min 20 s
of pin access, which gave a short reproduction. The same command ran
through, in 7 min 55 s, once every instance pin's preferred access points
had been cleared (``clearPrefAccessPoints``), with or without also clearing
the masters' pin access. The flow's router had left those points, and the
router's own update then refers to some that it has replaced. The routing
session now clears them before routing (try e).

5. Routed result
================

Try e's routing session took 25.2 min on 14 threads (peak 25.9 GB; repair session 14.3 min, result session 3.8 min): pin access for every
instance (the cleared points), a first pass of 7,314 violations and 0 after
the eleventh pass, as in try c. The result session gave every held net its
own wires back, found no violation and no unrouted net, and extracted the
routed database as the sign-off does.

.. code-block:: text

   closure: 84481 held nets have their own wires again
   closure: 0 violations after detailed routing
   closure: after  setup WNS   -23.4 ps, TNS    -440.3 ps, 40 endpoints at SS
   closure: after  hold WNS    10.4 ps at SS,    -9.4 ps at FF, 5 endpoints
   closure: after  0 slew misses, 49 data nets over 90 ps at SS
   closure: after  hold endpoints at FF, 35 under 5 ps, 246 under 10 ps
   closure: after  ECO candidates 84 (data nets over 90 ps and hold under 5 ps)
   closure: result session 3.4 min

No pin is over 120 ps any more, clock pins included, where full2 had 29.
Setup and hold are not closed: the repair's estimate had read +0.3 ps and
+5.1 ps at FF. The worst setup path ends in pipe 5
(``g_pipe[5].u_pipe.node[2]`` to ``g_context[4].u_context.window[18]``,
-23.4 ps) and the worst hold path in pipe 4 (``read_index[1]`` to
``step_index[1]``, -9.4 ps at FF), the two pipes whose gate nets got clock
splits (``clock_split_3`` and ``clock_split_4``). The repair timed the new
clock nets from placement estimates, and their routed delays differ; the
rerouted nets over changed cells (1,529) changed too. The paths were read
from the stage's after-reports, not yet traced stage by stage.

The stage's figures match the sign-off's to 0.1 ps on full1 (run
closure1). This result has not been through the flow's final report, GDS or
sign-off in this run.

The project's own clock and ECO checks ran on the result's final database
and SPEF after the flow's final report (``make clock-targets`` and ``make
eco-candidates`` with ``WORK=build/full2 CHECK_VARIANT=closure``):

.. code-block:: text

   FIGURE clock_insertion_clk_ps 435.2
   FIGURE clock_skew_clk_ps 106.3
   FIGURE clock_slew_max_ps 54.0
   FAIL port_skew_clk: 65.9 ps from the mean at worst (u_walk_core.g_pipe[4].u_pipe.step_valid$_SDFF_PN0_), 1 of 394 port registers over 53.3 ps
   FIGURE eco_slew_nets 49
   FIGURE eco_clock_slew_nets 0
   FIGURE eco_hold_endpoints_under_5ps 32
   PASS eco_candidates: 286 nets and endpoints, under 1000 required

No clock net is over 90 ps at SS any more (full2: 4), so the tree that the
ECO revision keeps meets its 90 ps in this check. Skew rose from 93.2 to
106.3 ps and insertion from 424.8 to 435.2 ps. ``beat_truncated`` is no
longer the late port register, but ``g_pipe[4].u_pipe.step_valid`` now is,
at 65.9 ps: it hangs under pipe 4's gate, whose far leaf got a split
buffer, and the stage judged port registers on placement estimates of the
split nets (49.8 ps against the port registers' mean before the splits).
The GDS and the sign-off did not run on this result in this session.

``make closure-fails`` ran with the three-session stage on full2's database
and passed: the missing base and the 0.01% cap were each rejected.

6. What follows
===============

- A second closure round on this routed result, without clock edits, which
  repairs against extracted parasitics throughout; then the flow's final
  report, GDS and sign-off.
- Judge splits and port registers on routed clock nets: route the split
  nets first, or limit a split to leaves whose move keeps every port
  register within the limit.
- Or: route the clock edits before the repair, so that the repair sees
  routed clock nets.
- Then the ECO revision from the closed base.

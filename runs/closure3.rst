===============================================================================
Run closure3: second closure round of the base revision
===============================================================================

1. Run
======

Run closure2's routed result still missed setup by 23.4 ps at SS and hold
by 9.4 ps at FF in the stage's own extraction, on paths in the two pipes
whose clock nets its clock splits had created. Its repair had timed those
new nets from placement estimates. One port register,
``g_pipe[4].u_pipe.step_valid``, hung 65.9 ps after the mean below one of
the splits.

The base revision's closure now runs in two rounds (``make closure``).
The first is run closure2's stage unchanged, as the flow variant
``closure_tree``. The second, variant ``closure``, reads the first's
routed ``6_1_fill.odb`` and repairs again with every clock net extracted.
It splits no clock net, but moves a port register that the routed tree
left late, and it repairs setup with 5 ps of margin for the routing of the
touched nets. Run closure3 is that second round on run closure2's result
(moved to ``closure_tree``), with the stage scripts of commit 520cf03 and
later, 14 routing threads.

2. Repair
=========

The routed tree moved one port register, one buffer earlier:

.. code-block:: text

   closure: 394 port registers on clk, at most 65.9 ps from the mean of its 11142 flip-flops (limit 53.3 ps)
   closure: port register u_walk_core.g_pipe\[4\].u_pipe.step_valid$_SDFF_PN0_ at 65.9 ps from the mean of clk (limit 53.3 ps) moves to clock_split_3_net63759
   closure: 394 port registers on clk, at most 33.5 ps from the mean of its 11142 flip-flops (limit 53.3 ps)
   closure: 0 clock buffers inserted, 1 port registers moved, 2 clock nets to route again

The repair then changed 138 cells:

.. code-block:: text

   closure: clock  setup WNS   -23.4 ps, TNS    -439.5 ps, 40 endpoints at SS
   closure: clock  hold WNS    10.4 ps at SS,    -2.5 ps at FF, 4 endpoints
   closure: 101 cells inserted
   closure: 37 cells resized
   closure: 3 base cells moved
   closure: 138 cells inserted, resized or moved, 0.16% of 84817 base standard cells
   closure: repair setup WNS     5.3 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: repair hold WNS    10.4 ps at SS,     5.1 ps at FF, 0 endpoints
   closure: repair 0 slew misses, 1 data nets over 90 ps at SS

3. Nets without guides
======================

The first two tries routed to 0 violations, but the result session then
stopped on unrouted nets (``design_is_routed``):

.. code-block:: text

   closure: 0 violations after detailed routing
   Error: closure_finish.tcl, 62 closure: nets are left unrouted

A probe of the routed database found 352 nets with pins and neither
wires nor guides. The first round had cleared the guides of every net it
held, and gave back only their wires. In the second round, 258 of the 357
nets that are routed again because their M1 or M2 wires cross a changed
cell were such nets, and the router skips a net without guides without a
message. From the second try on, such a net gets guides from its own old
wires before they are destroyed (each shape's box widened to whole
global-routing cells). The second try then left 94 nets unrouted, all on
resized or moved cells, which incremental global routing had not routed
again. The third try gives those the same guides, and the repair session
now stops before writing if any net left to route has no guides. That
check has not been seen to fail on a bad input; the probe's count of the
same condition has.

4. Routed result
================

The third try routed 312 touched nets and 357 nets over changed cells to
0 violations in 11.8 min on 14 threads (repair session 8.0 min, result
session 3.7 min). Its own extraction reads:

.. code-block:: text

   closure: after  setup WNS   -16.5 ps, TNS    -124.1 ps, 17 endpoints at SS
   closure: after  hold WNS    10.4 ps at SS,    -6.1 ps at FF, 1 endpoints
   closure: after  0 slew misses, 18 data nets over 90 ps at SS
   closure: after  hold endpoints at FF, 3 under 5 ps, 185 under 10 ps
   closure: after  ECO candidates 21 (data nets over 90 ps and hold under 5 ps)

The table below compares the estimate after repair with the routed result.

============================ ============== ==============
Figure                       Estimate       Routed
============================ ============== ==============
Setup WNS at SS              +5.3 ps        -16.5 ps
Setup endpoints missing      0              17
Hold WNS at FF               +5.1 ps        -6.1 ps
Data nets over 90 ps at SS   1              18
============================ ============== ==============

The worst setup path runs from ``u_end.end_context[1]`` to
``end_pointer[13]``. It was at -4.0 ps in run closure2's routed result,
and the repair inserted two buffers on it (``wire64359`` and
``wire64373``). ``wire64359`` drives a 59 um net to ``place44875``,
estimated at 11.5 fF and 37.1 ps to the next output, but routed at
18.3 fF and 61.6 ps. A probe over 1,031 routed nets longer than 20 um
(one in ten of the design's) found their extracted wire capacitance 1.12
times the placement estimate at the median, 1.23 times at the 75th
percentile and 1.36 times at the 90th. The estimate that repair uses is
therefore optimistic for most long nets in the band, and the routed
result loses what the repair gained on them.

The hold miss is ``g_pipe[4].u_pipe.read_index[1]`` to ``step_index[1]``
at FF, with the capture clock 60 ps after the launch clock. Its clock net
is the one to which ``step_valid`` moved, which the repair timed from a
placement estimate.

5. Sign-off
===========

The flow's final report and GDS ran on the result (``make closure-finish``),
and ``signoff run`` with ``--record`` read it (about 55 min on eight jobs,
beside the next round's repair). Its verdict was SIGNOFF FAIL: 22
checks passed, and routing, drc, lvs, clocks and electrical failed, with
slack open. Slack agrees with the stage's own extraction to 0.1 ps.
Electrical and clocks failed only because their pending rows were still
there; both rows are removed.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.016538 ns (at least 0), u_walk_core.u_end.end_context[1]$_DFFE_PP_/QN to u_walk_core.u_end.end_pointer[13]$_SDFFCE_PN0P_/D; 17 of 25881 endpoints miss
           fail hold/func/FF: -0.006053 ns (at least 0), u_walk_core.g_pipe[4].u_pipe.read_index[1]$_DFF_P_/QN to u_walk_core.g_pipe[4].u_pipe.step_index[1]$_DFF_P_/D; 1 of 25879 endpoints miss
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 52.803 um, ...
   FAIL  routing      5 of 18 items passed
           fail rules/Min_Area/M2: 29771 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 6096 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 45603 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 3458 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The routing and drc failures have one cause. Extraction removes the
router's patches (its min-area and via end-cap rectangles) from every wire
it reads, and every session of the stage extracted before it wrote its
database. A probe counted 154,407 patches on 58,209 wires in run full2's
final database, 12,173 on 2,482 wires in the first round's routed
database (the rerouted nets only, written before any extraction), and none
after ``extract_parasitics`` on either. From commit 1134850 on, the repair
session detaches each routed net's wire and extracts a copy, and gives the
kept wires back (or holds or destroys them with their nets) before it
writes; the result session writes its database before it extracts. Every
closure round therefore runs again from run full2.

Each missing GDS shape is the end of an M2 segment. The router ended the
path with a stub of extension 0 that turns back inside that segment's end
extension (``( 70680 * ) ( 70677 * 0 )`` in the DEF of net ``_007841_``),
and the GDS writer draws the path with the stub's extension at its end,
which loses up to 9 nm of the segment. Run full2's routing had no such
case. The result session now draws each such segment again as a path of
its own (21 in this database, among them the 11 that the check named).

The workload ran on the final netlist at 5.026 node steps per cycle, as
on the RTL, and mutants, equivalence, coverage, IR drop, power and the
remaining checks passed.

6. What follows
===============

A third round (run closure4) changes no clock net and times the nets that
it changes with wire resistance and capacitance scaled by 1.25, between
the 75th and 90th percentiles above, still with 5 ps of setup margin.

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

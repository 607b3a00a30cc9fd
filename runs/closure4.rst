===============================================================================
Runs closure4 and closure5: last closure rounds of the base revision
===============================================================================

1. Runs
=======

Run closure3 (the second round) had left setup at -16.5 ps at SS and hold
at -6.1 ps at FF, lost between the repair's placement estimates and the
routed wires. Runs closure4 and closure5 are the third and fourth rounds of
``make closure``, the variants ``closure_wires`` and ``closure``. Neither
changes a clock net. Both time the nets that they change with the
platform's signal wire resistance and capacitance per micron scaled by
1.25 (40.4 ohm/um and 0.217 fF/um), between the 75th and 90th percentiles
of routed to estimated wire capacitance that run closure3 measured. Run
closure4 keeps 5 ps of setup margin and run closure5 10 ps. Both ran with
the stage scripts of commit dca2f6a and later, 14 routing threads.

2. Run closure4
===============

The repair changed 117 cells (44 inserted, 73 resized, 6 moved, 0.14% of
84,918). Routing of 264 touched nets and 249 nets over changed cells took
19.5 min (peak 16.1 GB), the repair session 6.3 min and the result session
6.0 min. The result session drew 21 wire segments again for the GDS.

============================ ============== ==============
Figure                       Estimate       Routed
============================ ============== ==============
Setup WNS at SS              +5.4 ps        -2.1 ps
Setup endpoints missing      0              2 (TNS -2.5 ps)
Hold WNS at FF               +5.2 ps        +5.2 ps
Data nets over 90 ps at SS   2              19
============================ ============== ==============

With no clock net changed, hold came out as estimated. Setup lost up to
7.5 ps, against 21.8 ps in run closure3. The worst path runs from
``u_allocator.grant[36]`` to ``u_refill.refill_slot[2]``. This result was
not signed off; run closure5 repairs it again with 10 ps of setup margin,
which covers the 7.5 ps lost here.

Like every closure result before commit 1134850, this database has no
router patch left (run closure3, section 5), so it would fail the
sign-off's routing and drc checks.

3. Run closure5
===============

The first try of the fourth round repaired run closure4's result with
10 ps of margin and stopped before routing, because the stage script was
edited while it ran (the flow reads a script as it goes). Its repair
changed 57 cells for +10.1 ps of setup at SS and +5.2 ps of hold at FF, at
the scaled estimate, with no data net over 90 ps. The rounds then ran
again from run full2 in one ``make closure`` with the patches kept, as run
closure6 (``runs/closure6.rst``).

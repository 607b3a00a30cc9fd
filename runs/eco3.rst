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

Most of the change is hold repair for the 10 ps uncertainty. The 90 ps
limit left little to do: the base revision's closure rounds already
repair slew towards 90 ps (a 25% margin on 120 ps), so the closed base
has four data nets over 90 ps at SS, with 13 pins between 90.0 and
93.4 ps, among them the scan-enable inputs of four window gates in walk
pipe 1 and three inputs of one gate each (``_108393_``, ``_108375_``).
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

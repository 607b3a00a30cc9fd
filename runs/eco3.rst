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

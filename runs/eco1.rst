===============================================================================
Run eco1: ECO revision's repair on the third base round
===============================================================================

1. Run
======

Run eco1 ran the ECO revision's closure stage up to its change count
(``make closure-stage`` with the ECO settings and ``CLOSURE_ROUTE=0``) on
run closure4's routed result, the best base database at hand, with the
stage scripts of commit 1134850. The ECO SDC raises hold uncertainty to
10 ps and sets 90 ps on data nets. The stage keeps 2 ps of hold margin and
10 ps of setup margin, and times the nets it changes with wire estimates
scaled by 1.25, as the base's last round does. Its clock tree is frozen.

2. Figures
==========

The table below gives the stage's own figures before and after repair.
The figures after repair are estimates for the changed nets.

============================== ============== ==============
Figure                         Before         After repair
============================== ============== ==============
Setup WNS at SS                -2.1 ps        +10.1 ps
Hold WNS at FF (10 ps)         +0.2 ps        +2.0 ps
Hold endpoints under 5 ps, FF  180            124
Slew misses                    106            0
Data nets over 90 ps at SS     19             0
============================== ============== ==============

.. code-block:: text

   closure: 1671 cells inserted
   closure: 146 cells resized
   closure: 39 base cells moved
   closure: 0 base cells removed
   closure: 1817 cells inserted, resized or moved, 2.14% of 84962 base standard cells
   closure: stage time 9.0 min

The change count is 2.14% against the 4% allowed. It is counted against
run closure4's standard cells, whose database has lost its router patches
(run closure3), so the ECO was not routed, and nothing was written. Its
routing, GDS, views and sign-off wait for the base revision's closing
database.

3. Run eco2
===========

Run eco2 ran the whole ECO stage on run closure6's third round (variant
``closure_wires``), whose router patches are kept, with four routing
threads at a lower priority. Its repair changed 1,788 cells (2.10% of
84,972) for +10.8 ps of setup at SS, +2.0 ps of hold at FF with the 10 ps
uncertainty and no slew miss, at the estimate:

.. code-block:: text

   closure: 1788 cells inserted, resized or moved, 2.10% of 84972 base standard cells
   closure: repair setup WNS    10.8 ps, TNS       0.0 ps, 0 endpoints at SS
   closure: repair hold WNS     8.3 ps at SS,     2.0 ps at FF, 0 endpoints

Its detailed routing reached 30% of the first pass with 3,502 violations
at 19.9 GB, and was then stopped by the kernel's out-of-memory killer
(make error 137), beside the base revision's sign-off and the second
round's routing check. Nothing was written, and the ECO revision has still
not been routed.

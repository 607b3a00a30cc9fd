===============================================================================
Run synth_pipes: cell count and rate against the number of walk pipes
===============================================================================

1. Run
======

The RTL of commit 65ce84e was synthesized by the project flow (``make
synth``) at ``WALK_PIPES`` of 4, 5 and 6, with only the package line changed
in a copy for 4 and 5. signoff's size check counted each netlist, and its
bench check ran the testbench's twelve runs on each RTL. The 6-pipe netlist
is the one that CI synthesized from a clean clone of commit c610c79, whose RTL
is that of 65ce84e.

2. Results
==========

The figures are listed below. Logic cells leave out buffers and ties.

============ =========== =========== ========= ================ ==============
Walk pipes   Logic cells All cells   Registers Steps per cycle  Steps per pipe
============ =========== =========== ========= ================ ==============
4            51,570      56,852      9,640     3.701            0.925
5            56,901      62,938      10,588    4.411            0.882
6            63,182      70,053      11,530    5.026            0.838
============ =========== =========== ========= ================ ==============

All three passed every bench run, since the bench's rate bar is 0.75 steps
per pipe. The specification's rate of 4.5 node steps per cycle is met only
at 6 pipes, so ``WALK_PIPES`` stays at 6, although 4 pipes come nearest the
estimate of 50,000 cells. At 6 pipes the slice is 26% over the estimate in
logic cells. Each pipe adds about 5,800 logic cells and 950 registers; the
rest (about 40,000 logic cells at no pipe) is the slot table, key path,
result and update units and the per-bank logic.

3. Not run
==========

8 pipes were not synthesized in the project flow. The bench cannot override
parameters, so the rate at 8 pipes that review R1 asks for is not measured.

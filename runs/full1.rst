===============================================================================
Run full1: first pass with scan chains and clock trees
===============================================================================

1. Run
======

Run full1 took commit 5a52f55 from detailed placement through clock tree
synthesis and global routing in ``build/flow``. Its placement came from the
working tree of commit 3236312, whose SDC differs from 5a52f55 only in the
input delay of ``scan_en`` when no mode is set, so global placement and
resizing were not run again. Detailed placement ran again with the scan
stitching hook. Detailed routing was started on 14 threads after global
routing and had not finished when this record was written; GDS and the full
sign-off were not reached.

The CI trial of the same commit (``.ci/run`` on a clean clone with an empty
HOME) passed in 62 minutes, with ``signoff run --only
lock,design,bench,mutants,coverage`` giving bench 16 of 16, coverage 3 of 3
and mutants 2 of 2 items, the four-state run, the scan checks and
``signoff run --early`` (placement, sdc, constrained and exceptions pass).

2. Scan
=======

The stitching hook printed the chains below.

.. code-block:: text

   scan_stitch: chain 0,  1592 flip-flops, clk, 3943 um of scan wire
   scan_stitch: chain 3,  1591 flip-flops, clk, 3271 um of scan wire
   scan_stitch: chain 7,   386 flip-flops, lite_clk, 1165 um of scan wire

Chains 0 to 2 hold 1,592 flip-flops and chains 3 to 6 hold 1,591. The scan
shift simulation of the CI trial passed every chain with no wrong bit.

3. Clock trees
==============

The clock-tree hook put the SRAM clocks between 399.9 and 424.0 ps against a
flip-flop mean of 412.2 ps, and nine buffers at the ``lite_clk`` root brought
its mean to 417.7 ps. The repair after the tree, with the SDC read again,
ended at a setup WNS of +0.079 ps and inserted 7,768 hold buffers for a worst
hold slack of +5.005 ps (the margin), most of them on scan inputs between
neighbours that the tree clocks apart.

.. code-block:: text

       final |       3 |    7768 |            0 |    +1.5% |   5.005 |   0.000 | ...after_last[7]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 7768 hold buffers.

4. Global route
===============

Global routing had no overflow on any layer. The usage by layer is below.

====== ========= ======= =========
Layer  Resource  Demand  Usage (%)
====== ========= ======= =========
M2     1,442,739 352,092 24.40
M3     1,881,220 426,184 22.65
M4     1,446,350 270,644 18.71
M5     1,639,626 132,687 8.09
M6     1,305,982 238,882 18.29
M7     873,246   12,253  1.40
====== ========= ======= =========

The repair at global route fixed 611 slew and 2 capacitance violations with
1,053 buffers, ended its setup repair at +0.013 ps, and inserted 1,322 more
hold buffers for +5.006 ps. Antenna repair found no violation. The stage's
final report, after the routes of the repaired nets, gave a setup WNS of
-3.7 ps (TNS -5.7 ps) and a hold WNS of +2.2 ps, with 101,880 standard cells
and a design area of 38,754 um2.

Usage over the macro rows and the band (design review R10), from
``scripts/route_usage.py`` on the guides, is below. It counts guide length
against the free track length, from the layer pitch less the macros'
obstructions, and leaves out the router's own capacity adjustment, so it is
an estimate. No congestion report was written, since no layer overflowed.
The rows span the node banks' x range, channels included.

========= ===== ===== ===== ===== ===== =====
Region    M2    M3    M4    M5    M6    M7
========= ===== ===== ===== ===== ===== =====
north row 20.0% 25.0% 11.2% 3.4%  10.9% 0.2%
band      74.9% 54.1% 51.1% 15.1% 34.8% 1.2%
south row 33.7% 35.6% 18.4% 6.7%  16.4% 1.4%
========= ===== ===== ===== ===== ===== =====

5. Clocks and ECO candidates at global route
============================================

``scripts/clock_targets.tcl`` and ``scripts/eco_candidates.tcl`` read the
global-routed database with parasitics estimated from its routes (no SPEF,
since detailed routing had not finished), with the SDC in ``func`` mode and,
for the ECO count, in ``shift`` mode too.

=============================================== ==================== ==============
Figure                                          Value                Target
=============================================== ==================== ==============
``clk`` flip-flops, mean arrival at SS          11,142, 462.6 ps
``clk`` latest flip-flop (insertion)            564.4 ps             about 300 ps
``clk`` skew among flip-flops                   179.6 ps             under 40 ps
SRAM clock pins from the flip-flop mean         -28.4 to +1.2 ps
``lite_clk`` mean, skew                         458.4 ps, 31.7 ps
``lite_clk`` mean from the ``clk`` mean         -4.1 ps
data nets over 90 ps at SS                      38
clock nets over 90 ps at SS                     11
hold endpoints under 10 ps at FF                2,202 (7 under 5 ps)
ECO candidates (data nets and hold endpoints)   2,240                under 1,000
ECO allowance, 4% of 90,832 standard cells      3,633
=============================================== ==================== ==============

The worst slews were on ``scan_out[6]`` (231.5 ps) and ``scan_out[0]``
(185.2 ps). Chains 0 and 6 end in the westmost and eastmost strips, and the
stitching connects the last flip-flop straight to the pin at the south
centre; the repair buffered the way but left the last buffer 130 and 160 um
from the pin, on the port's own net. Four nets of the register tree's third
level were also slow (``clknet_3_0_0_clk_regs`` at 223.1 ps, a BUFx24
driving 22 leaf buffers over 60 x 57 um), and ``clknet_leaf_106_clk_regs``
(221.7 ps) clusters the core reset synchronizer's first stage, near the
south pins, with flip-flops 130 um away. Those exceed the base limit
of 120 ps, and the clock nets the sign-off's clock-slew limit, if detailed
routing confirms them. The hold count is 2,202 because hold repair stops at
its 5 ps margin, so repaired endpoints gather between 5 and 10 ps; only 7 lie
under 5 ps.

6. What follows
===============

- Detailed routing, fill, GDS and ``make signoff`` on the routed database.
- The stitching should put a buffer beside each ``scan_out`` pin, so that
  the repair can buffer the way to it; the tree builder's third level and
  the synchronizer's lone leaf need smaller clusters or a separate sink
  group.
- Hold repair towards 10 ps of margin at FF would move the 2,195 endpoints
  between 5 and 10 ps out of the ECO's count, at the cost of more hold
  buffers (4.58% of cell area after the tree, 10% allowed).
- The skew of the tree builder's tree stays the largest miss.

===============================================================================
Run place1: first synthesis, floorplan and placement
===============================================================================

1. Run
======

The first full-size synthesis of the slice (``WALK_PIPES`` = 6) was taken
through floorplan, scan swap, global placement, timing repair and detailed
placement with the flow of commit c610c79. The netlist came from the RTL in
the working tree before the walk-core size cuts of commit 65ce84e, so the
figures below belong to that netlist and not exactly to any commit. Run
place2 repeats the flow on a clean clone of a commit.

2. Size
=======

signoff's size check on the synthesized netlist gave the figures below.

================ =======
Figure           Value
================ =======
``synth_cells``  69,297
``logic_cells``  62,467
``registers``    11,530
================ =======

The plan's estimate was about 50,000 cells. ``WALK_PIPES`` stays at 6,
because the rate bar of 4.5 node steps per cycle needs 6 pipes at the
measured 0.84 steps per pipe per cycle (5 pipes would give about 4.2). The
slice is therefore 25% over the estimate in logic cells and 39% over in all
cells. The registers are the main cost: 48 contexts, 64 slot-table entries
with flow IDs and the key path's 256-bit datapath. The counts at 4 and 5
pipes are in run record synth_pipes.

3. Floorplan
============

``flow/floorplan.py`` derived the outline from the synthesized standard-cell
area after the scan swap (9,863 um2) and the macros (25,855 um2) at 46% and
1.6:1. The figures are listed below.

================== ============================================
Item               Value
================== ============================================
die                356.778 x 224.640 um
core               (2.160, 2.160) to (354.618, 222.480) um
utilization        46.00% planned, 48% after placement repair
aspect             1.5998
M7 bands (x, um)   31.53 to 60.90, 119.65 to 149.02,
                   207.76 to 237.13, 295.88 to 325.25
================== ============================================

``make check-floorplan`` passed every item: macro rows and orientations,
channels of 16.2 um, pin sides, routing layers, the M7 bands and the scan
swap of 11,526 flip-flops with only the 4 synchronizer stages left.

4. Timing
=========

``make timing-place`` (slow corner, ideal clocks, placement parasitics) gave
func WNS -14.5 ps and TNS -26.2 ps, and shift WNS 0. The worst func path is
the walk core's refill request arbiter, 27 cells deep:

.. code-block:: text

   Startpoint: u_walk_core.u_refill.refill_valid$_SDFFE_PN0P_
   Endpoint: u_walk_core.u_refill.refill_byte[2]$_DFFE_PP_
        4    5.4   66.0   83.5   83.5 v u_walk_core.u_refill.refill_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        6   14.7   55.4   79.0  202.7 v _105135_/Y (OR3x4_ASAP7_75t_L)
       12   14.1   29.7   42.7  765.6 v place44106/Y (BUFx6f_ASAP7_75t_L)
        1    0.7   29.2   15.1 1013.9 ^ _106988_/Y (AOI22x1_ASAP7_75t_SL)
                               999.5   data required time
                               -14.5   slack (VIOLATED)

The next endpoints are the same register's other bits (-7.2 and -4.5 ps),
then the allocator counts at +14.3 ps. The walk loop itself met. The figure
is within the target of -53 ps for this stage. The refill arbiter is the
RTL change to make next: its priority select over the pipes' requests and the
waiting register is one chain.

The flow's own timing, with no mode set and ``scan_en`` free, showed
-326 ps on paths from ``scan_en`` through its 11,500-pin buffer tree to the
scan enables, since the flow times ``scan_en`` against the functional clocks
with the shift budget of 40%. No mode has such a path (func holds
``scan_en`` at 0 and shift runs at 10 ns), but the repair in the flow spends
effort on it. The flow's unset mode should give ``scan_en`` the shift period.

5. Congestion
=============

Routability-driven global placement stopped at a weighted RUDY congestion of
1.05 (minimum observed 1.07 before the reverting step), without reaching its
target, and inflated cells by 2.3%. Global routing has not been run, so no
overflow figure exists yet.

6. What was not run
===================

No clock tree, routing, hold analysis or sign-off timing. The placed database
is not committed.

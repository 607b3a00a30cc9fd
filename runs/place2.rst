===============================================================================
Run place2: CI run of commit c610c79 through placement
===============================================================================

1. Run
======

``.ci/run`` ran on a clean clone of commit c610c79 with an empty HOME and
passed (exit 0) in 67 minutes: the model tests and case check, signoff's
function checks (design, bench, mutants; lock is not applicable without the
locked folder beside the clone), synthesis, floorplan, placement, the
floorplan check and its two failing cases, and ``signoff run --early`` on the
placed database (lock, placement, sdc, constrained and exceptions passed).
This is the first placement of a committed netlist, and the README's layout
figures come from it.

2. Results
==========

The figures are listed below. Timing is from ``scripts/placed_timing.tcl``
on the placed database with the committed SDC: slow corner, ideal clocks and
placement parasitics, so it is an estimate.

======================== ==========================================
Figure                   Value
======================== ==========================================
logic cells, all cells   63,182, 70,053
die                      357.210 x 224.640 um
utilization, aspect      46.00% planned, 1.6017
design area after place  37,611 um2 (48%)
func WNS, TNS            -24.2 ps, -91.6 ps
shift WNS, TNS           0.0 ps, 0.0 ps
SLVT share               6.8% of cells
RUDY congestion          1.06 (weighted, at the end of global placement)
======================== ==========================================

The eight failing endpoints all belong to the walk core's refill request
register (``u_walk_core.u_refill.refill_slot``, ``refill_byte`` and
``refill_context``), worst -24.2 ps, as in run place1. The figure is within
the stage's target of -53 ps. The RTL fix is to register the pipes' refill
requests before the priority select.

The flow's own report after detailed placement reads -274.6 ps, from the
``scan_en`` paths that the flow, with no mode set, times against the
functional clocks (run place1, section 4). No signoff mode has them.

3. Not run
==========

Clock tree, routing, hold and sign-off timing.

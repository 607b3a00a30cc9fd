===============================================================================
Run cts1: first clock tree and global route, exploratory
===============================================================================

1. Run
======

The placed database of run place1 was taken through clock tree synthesis and
global routing in a separate work folder, to learn early what the full pass
will meet. The tree was sized with M5 clock-wire parasitics, the flow's
timing repair after the tree was skipped, and a hook read the SDC again with
``::clock_tree_built`` set and then ran the flow's timing repair (hold margin
5 ps, slow and fast corners) and detailed placement. These two hooks and the
working-tree SDC of that moment (``scan_en`` budgeted against ``clk`` only)
are not committed, so this run cannot be rebuilt from a commit. It decides
what the committed clock-tree stage must handle, and nothing else.

2. Clock tree
=============

The tree builder made one register tree for each clock and a separate tree
for the SRAM clock pins, and put seven delay buffers ahead of the register
tree to balance the two. Insertion to the flip-flops came to about 490 ps on
``clk`` against the plan's 300 ps. The flow's skew report gave 256 ps of
setup skew on ``clk`` (a flip-flop at 492 ps against a clock gate's clock pin
at 271 ps) and 206 ps on ``lite_clk``.

3. Timing after the tree
========================

The repair after the tree inserted 3,356 hold buffers, the worst on the node
banks' write-data pins, and left setup at WNS -219.8 ps and TNS -7,081 ps in
the flow's own report. The worst path is ``s_axis_req_tready``: its register
is clocked at 492 ps and the output budget of 530 ps then leaves no room,
which shows that the port budgets did not follow the tree's mean arrival in
this session. The committed stage must check that the SDC read after the
tree gives the output delays their reference pin.

4. Global route
===============

Global routing finished with no overflow on any layer. The usage by layer is
listed below.

====== ========= ========= =========
Layer  Resource  Demand    Usage (%)
====== ========= ========= =========
M2     1,435,403 348,137   24.25
M3     1,877,090 427,334   22.77
M4     1,440,223 258,504   17.95
M5     1,635,389 129,245   7.90
M6     1,303,617 217,837   16.71
M7     871,281   10,403    1.19
====== ========= ========= =========

Usage over the macro rows and the band separately (design review R10) was
not extracted in this run.

5. What follows
===============

The committed clock-tree stage should hang the SRAM clock pins on the
register tree instead of a macro tree, which removes the delay buffers and
most of the write-data hold buffers, and must read the SDC after the tree so
that port budgets count from the mean arrival. Hold buffer area, slew and
detailed routing were not measured.

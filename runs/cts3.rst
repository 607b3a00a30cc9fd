===============================================================================
Run cts3: padding of early clock leaves (probe, not adopted)
===============================================================================

1. Run
======

Run cts3 took the placed database of run full1's netlist, with the scan
stitching of commit c54e1aa (a buffer beside each scan port), through the
clock-tree stage in ``build/flow2``. Its post-tree hook was the committed
``flow/post_cts.tcl`` of c54e1aa with one section added ahead of the SRAM
branches, and ``HOLD_SLACK_MARGIN`` was 12 ps in place of 5. Neither change
is in the committed flow; this record is what is kept of them.

The added section measured the mean late arrival at SS of the flip-flops on
each clock net of ``clk`` (the clock-arrival procedures of the sign-off
command's SDC file, with the hook's M5 wire estimate), took the 98th
percentile of all flip-flop arrivals as a fixed target, and put
``BUFx12f_ASAP7_75t_L`` buffers between each early net's driver and its
flip-flops, one for each 25 ps short of the target, in rounds until every
net's mean was within 10 ps of it. Clock buffers and the tree builder's
dummy loads on the same nets stayed where they were.

2. Leaf analysis of run full1
=============================

The late rising arrivals of the 11,142 ``clk`` flip-flops of run full1 at
global route (``estimate_parasitics -global_routing``, SS, ``func``) were
read by net and by path to the root. The flip-flops of one leaf net lie
within 1 to 3 ps of each other; the spread is between leaf nets.

============================ ==========
Figure                       Value (ps)
============================ ==========
earliest flip-flop           384.8
1st percentile               422.3
median                       464.6
99th percentile              506.5
latest flip-flop             564.4
gated flip-flops (9,633)     mean 461.6
ungated flip-flops (1,509)   mean 469.0
============================ ==========

The earliest flip-flop hangs alone on a net of the input buffer's gated
tree that also drives five leaf buffers. The latest leaves are the
ungated register tree's ``clknet_leaf_0`` to ``_6`` (503 to 510 ps, eleven
``BUFx24`` levels) and the core reset synchronizer's leaf, whose first stage
lies 130 um from the other four flip-flops on a net routed on M2 and M3.
Every clock buffer of the tree builder's tree is ``BUFx24_ASAP7_75t_L``.

3. Result
=========

The hook padded 1,037, then 334 and 96 nets (1,516 buffers), and the
fourth round found none short. By the hook's own estimate the flip-flops
then lay between 407.9 and 458.0 ps, against 344.8 to 458.0 before.

The same arrival analysis on both tree-stage databases, with the platform's
wire estimate (about 51 ohm/um for clock wires) in place of the hook's M5
estimate, gave:

============ ========== ========== ========== ==========
Run          earliest   1st pct    99th pct   latest
============ ========== ========== ========== ==========
full1        428.6      446.4      564.2      604.1
cts3         470.0      482.3      572.6      582.8
============ ========== ========== ========== ==========

The spread fell from 175.5 to 112.8 ps under that estimate, less than the
hook's own estimate promised, since the leaves route on M2 and M3 and not
on M5. Hold repair after the tree then found 8,062 endpoints, inserted
12,473 hold buffers (full1: 7,768 at a 5 ps margin) and stopped with
RSZ-0064 at a hold WNS of -27.7 ps (TNS -79.3 ps), first at
``u_result_unit.release_slot[1]`` SI, a scan input between flip-flops that
the padding put on different leaves.

4. Decision
===========

Not adopted: the hold repair failed and needed 60% more buffers, and the
skew gain depends on a wire estimate that the leaves do not follow. The
run was stopped after the tree stage. What it showed for a later attempt:

- the leaf spread, not the spread inside a leaf, sets the skew, so the
  tree's leaf level is where balancing has to act;
- the balancing has to measure with the parasitics the leaves will get
  (M2 and M3), or run after global routing;
- the ungated register tree ends latest, so speeding its eleven levels
  would lower the insertion delay and the skew at once.

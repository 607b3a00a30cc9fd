===============================================================================
Run cts2: clock trees with SRAM branches and a padded lite_clk root
===============================================================================

1. Runs
=======

The placed database of the working tree of commit 3236312 (placed func WNS
+5.0 ps at SS) was taken through clock tree synthesis several times in
``build/flow``, to settle how the SRAM clock pins and the ``lite_clk`` tree
join the tree builder's result. Each run used ``flow/pre_cts.tcl`` (M5 clock
wire parasitics, SRAM clock pins taken off the ``clk`` net) and a version of
``flow/post_cts.tcl``. Three runs were stopped during the timing repair once
their hold figures showed the cause below, and three probe runs stopped after
the hookup to read arrivals. None reached global routing.

2. Findings
===========

The tree builder puts the 326 clock gates of ``clk`` on a macro tree and the
1,509 ungated flip-flops on a register tree behind 54 delay buffers (8 on
``lite_clk``):

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 326 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1509 sinks.
   [INFO CTS-0036]  inserted 54 delay buffers

Every flip-flop in the macro rows is behind a clock gate, so the nearest
ungated leaf net has a pin 50 to 116 um from an SRAM clock pin, and the net
one level above it 13 to 119 um. With the SRAM clocks on those nets, setup
repair after the tree started from -150.5 ps and hold repair stood at
-255.9 ps on a node bank's write data. The second figure is the ``lite_clk``
tree: the staging buffer that drives the node banks' shared write data was
clocked about 220 ps before the core tree.

The committed ``post_cts.tcl`` gives each group of SRAM clock pins its own
branch from the ``clk`` port (a buffer every 40 um, then buffers beside the
pins until the arrival reaches the flip-flop mean) and puts buffers at the
``lite_clk`` root until its mean is within 10 ps of the core's. The probe
read, before repair:

========================== ===================== =========================
Clock pins                 Branch (way, padding) Late arrival at SS (ps)
========================== ===================== =========================
key store 0                10, 1                 420.8
key store 1                4, 9                  428.7
start-node table           7, 4                  404.5
result table               8, 3                  405.4
node banks 0 and 1         8, 2                  403.8
node banks 2 and 3         7, 3                  407.5
node banks 4 and 5         2, 11                 432.9
node banks 6 and 7         2, 12                 447.7
flip-flop mean, ``clk``                          407.7
``lite_clk`` mean          9 buffers at the root 420.0
========================== ===================== =========================

The node bank 7 write-data hold path then read -0.4 ps before repair, and
setup before repair -51.6 ps (``u_walk_core.u_end.end_match``). The padding
step was raised from 20 to 25 ps a buffer after banks 6 and 7 overshot by
40 ps.

3. Skew
=======

The flip-flop arrivals of ``clk`` with M5 clock parasitics are listed below
for the stock tree and two tree-builder options, at SS without derates.

======================= ======== ======== ======== ========
Tree builder            Least    1%       Mean     99%
option                  (ps)     (ps)     (ps)     (ps)
======================= ======== ======== ======== ========
stock                   373.6    406.9    442.4    475.4
``-balance_levels``     368.8    402.1    437.6    470.5
``-no_insertion_delay`` 274.9    280.1    389.6    464.3
======================= ======== ======== ======== ========

The largest arrivals were 520.9, 516.2 and 479.4 ps. None of the three meets
the budget of 40 ps of skew or 300 ps of insertion. The stock tree is kept,
since ``-balance_levels`` is no better between the first and last
percentile and ``-no_insertion_delay`` clocks the 1,509 ungated flip-flops at
a mean of 295.6 ps against 404.3 ps for the 9,633 gated ones. Skew and insertion stay open, with the routed
figures in the run that follows.

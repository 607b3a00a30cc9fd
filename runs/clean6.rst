===============================================================================
Run clean6: make signoff with the estimated clock nets and the unpadded reset
===============================================================================

1. Run
======

Run clean6 is ``make signoff`` on a fresh clone of commit e8f899f, with an
empty ``HOME``, started at 21:14 UTC on 27 December. Against run clean5's
commit it holds: the edited clock nets' placement estimates in the SPEF
that a closure session reads back (1766998), the round's retry that runs
(7ed30e5), split groups bounded in span and port register moves undone
when they leave a worse offset (5b2f420, 2922e1a), stamps that hold while
a step's files are unchanged (20cda23) and the reset synchronizers left
out of the tree's branch balance (e8f899f). A first start at commit
20cda23 had been stopped in its global route for the last of these.

Once the flow had written its IR feed points (22:59), the call was
stopped and started again in the same clone at commit 22a8d50, which adds
the wire estimates scaled by 1.25 in every base round (8eda611) and
documents. The runner kept the flow's stages, whose files had not
changed (``finish done at e8f899f..., its inputs unchanged at 22a8d50...,
skipped``), ran the IR feed points again (3 s) and went on with the flow's
checks and the first base round at 23:00.

2. Flow to GDS
==============

The steps' wall times from ``times.txt``, against run clean5. A CI trial
(nice 10) ran beside the placement and tree, and timing sessions on run
clean4's databases beside the global route:

==================== ============ ==========
Step                 Wall (s)     Run clean5
==================== ============ ==========
synth                142          123
floorplan            140          118
place                662          593
cts                  513          450
grt                  2,068        1,606
route                2,293        1,936
finish               514          375
gds                  17           12
Flow to GDS          6,349        5,213
==================== ============ ==========

The placement database equals runs clean4's and clean5's (sha1 9e53798).
The tree stage padded 319 ``clk`` and 12 ``lite_clk`` branches with 583
delay buffers (run clean4: 320, 13 and 586), and inserted the same 3,480
hold buffers.

The flow's own reports: global route -41.1 ps of setup at SS (TNS
-1,183.6 ps; run clean4 -23.1 ps and -269.7 ps), and the final report
-55.4 ps (TNS -1,912.4 ps; run clean4 -40.8 ps and -679.8 ps). The worst
paths are the slot table's, from ``search_flow`` to the records'
``slot_pred`` registers behind the records' clock gates, where run
clean4's were the end unit's ``pred_wait`` to ``end_pointer``. The global
route of runs clean4 and clean5 already differed at equal inputs, so how
much of the change comes from the three pad buffers fewer is not known.

3. The first base round
=======================

Clock edits: 32 splits and two clock drivers sized up
(``u_slot_table.g_record[16]``'s gate from ICGx5 to ICGx8DC, and group 0's
context 1 start gate from ICGx2 to ICGx3). With the splits in place the
port registers on ``clk`` came to at most 51.1 ps from the mean (limit
53.3 ps); seven moves of the key input buffer's registers left 70.4 ps
and were undone, and with the routed wires given back the session read
51.1 ps again. Repair: 1,288 cells inserted, resized or moved (1.50%),
with the estimate at +0.1 ps of setup and +5.0 ps of hold at FF. Routing:
26.6 min at 30.9 GB, no violation, so no retry. The routed result:

.. code-block:: text

   closure: after  setup WNS  -185.7 ps, TNS  -25977.1 ps, 436 endpoints at SS
   closure: after  hold WNS   -53.2 ps at SS,  -104.9 ps at FF, 367 endpoints
   closure: after  75 slew misses, 107 data nets over 90 ps at SS

Timing and layout sessions on the routed result found two causes:

- The clock nets that the round routed again run on M2 and M3. The
  ``clknet_3_1_0_clk`` net carries 17.0 um of M2 and 30.2 um of M3 after
  the round, against 1.5 and 4.2 um (its pin stacks) in the flow's
  database, and ``clknet_leaf_55_clk`` 18.4 and 35.2 um against none and
  0.8 um. Their guides from the round's incremental global route hold 63
  M2 and 55 M3 boxes against the flow's 17 and 14. Split 31's input,
  on ``clknet_3_1_0_clk``, came to 276.4 ps of slew at SS, and the worst
  hold path at FF runs through it (121.2 ps in that one buffer) and a
  nested split below it to a record's clock gate. The flow's global route
  reports the clock nets it found (``GRT-0019 Found 2164 clock nets``) and
  keeps them on M4 and above; the incremental route prints no such line,
  so it appears not to give the nets that it routes again the clock
  layers. In the global router's source, the clock layer range is taken
  by the nets of signal type CLOCK with no flip-flop clock pin among their
  loads, in a routing pass of their own; whether the incremental route of
  the dirty nets keeps that pass was not read. A fix to try: route the
  edited clock nets in an incremental pass of their own with the signal
  range set to the clock layers, before the repair's pass. Not confirmed,
  and not yet tried.
- The data nets that the round buffered route longer than estimated in a
  tail: over the 1,830 data nets of 2 fF or more routed again, routed wire
  capacitance was 1.20 times the unscaled estimate at the median (as in
  the trial of ``clean4.rst``, section 6), 1.49 at the 90th percentile,
  3.15 at the 99th, and 67 nets came out over twice their estimate (9 in
  the trial). The worst setup path, ``u_slot_table.search_flow[0]`` to
  ``g_record[48].slot_pred[5]``, runs through ``net65392``: 13.6 fF at the
  session's scaled estimate, 27.4 fF routed over 46.2 um of M2 and 69.1 um
  of M3, and 138.4 ps in the buffer it drives.

4. The second base round
========================

The second round started at 23:42 on this result. The routed clock tree
left port registers up to 95.7 ps from the ``clk`` mean
(``u_slot_table.drain_busy``); three moved (92.5 ps after), and four
stayed on their leaves by the move rules (the core reset synchronizer's
first stage at 72.4 ps, ``command_seen`` at 92.7 ps, ``beat_truncated``
at 68.0 ps on a split net at 181.1 ps, a pipe's ``step_index[1]`` at
64.7 ps). Its repair reached -27.3 ps of setup (TNS -175.9 ps, 17
endpoints) and +5.0 ps of hold at FF at its estimate with 1,284 changed
cells (1.48%). Of the 4,744 nets routed again, 2,910 had guides from
their old wires. Routing took 19.2 min at 23.9 GB with no violation:

.. code-block:: text

   closure: after  setup WNS   -24.0 ps, TNS    -553.2 ps, 69 endpoints at SS
   closure: after  hold WNS    14.7 ps at SS,   -10.6 ps at FF, 20 endpoints
   closure: after  30 slew misses, 64 data nets over 90 ps at SS

5. The third base round, and a trial of the clock layers
=======================================================

The third round (no clock edit, 10 ps of setup margin) changed 218 cells
(0.25%), with its estimate at -16.6 ps of setup and +5.1 ps of hold at
FF; its routing took 13.2 min at 21.0 GB with no violation:

.. code-block:: text

   closure: after  setup WNS   -11.8 ps, TNS     -71.8 ps, 16 endpoints at SS
   closure: after  hold WNS    14.6 ps at SS,    -1.8 ps at FF, 2 endpoints
   closure: after  30 slew misses, 25 data nets over 90 ps at SS

The fourth round started at 00:41 and failed in its repair session after
479 s, which ended ``make signoff``. Its clock edits were 22 capture delay
buffers; its repair changed 60 cells and read +10.1 ps of setup and
+5.0 ps of hold at FF; then the session's own check refused to write the
database, since one net to route had no guides:

.. code-block:: text

   closure: capture_delay_19 drives 1 loads of u_slot_table.g_record\[40\].u_gate.u_icg_leaf_1_net from (179.6, 76.0)
   Error: closure.tcl, 1197 closure: 1 nets to route have no guides ({u_slot_table.g_record\[40\].u_gate.u_icg_leaf_1_net})

The capture delay took the one load that it delays off a record gate's
leaf net; why the incremental global route left that net without guides
was not looked into. No base sign-off and no ECO round ran.

A repair-session trial of the first round on this run's flow database
(work tree at commit 4c31932 with an uncommitted change, four threads)
routed the clock edits' nets in an incremental global-route pass of their
own, with the signal layers set to M4 to M7, before the repair's pass.
The pass ran, but the guides of ``clknet_3_1_0_clk`` still held 66 M2 and
47 M3 boxes (63 and 55 in the round); ``clknet_leaf_55_clk``'s fell from
48 to 5 on M2. So the layer setting between incremental passes is not the
whole answer, and the change was not committed.

The port registers'
offsets above 53.3 ps stay, since the third and fourth rounds change no
clock net, so by the stage's own reading of the sign-off's port-skew rule
the base revision of this run would miss it whatever those rounds do to
setup and hold (not yet signed off).

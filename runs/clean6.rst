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

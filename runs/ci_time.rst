===============================================================================
CI time: trials of commits 03efafe and ad9c265
===============================================================================

1. Runs
=======

Both trials ran ``.ci/run`` on a clean clone with an empty HOME and an empty
``build/``, and both passed (exit 0). The trial of commit 03efafe ran every
step of ``make ci`` in turn and took 51 min 0 s. The trial of commit ad9c265
took 37 min 51 s. Its flow inputs (RTL, constraints, flow settings and hooks)
are those of 03efafe. Both trials passed every check with its failing
cases, and in both the sign-off's lock check was not applicable, since the
locked folder is not beside a clone. Step times come from the stage logs'
elapsed times and from the times at which each step wrote its first and
last files.

The machine was shared with other flow runs during the second trial, with
a load average of 10.5 to 24.2 on its 15 cores in four samples. Steps that
the change left alone ran up to 43% slower than in the first trial (the
Yosys synthesis pass took 5 min 13 s against 4 min 2 s), so part of each
difference below is load and not the change. The load during the first trial was not
recorded.

2. Changes
==========

``make ci`` now runs in three parts, on six threads at any time:

- the model tests, the case check, the four-state simulation with its
  failing case and ``signoff run --only lock,design,bench,mutants,coverage``
  on two threads, beside synthesis, floorplan and placement on four;
- after both, ``signoff run --early`` on the placed database on two threads,
  beside the scan shift simulation, the floorplan and chain check and their
  failing cases, one after another.

The flow stages in CI skip the stage reports (``SKIP_REPORT_METRICS=1``).
No CI check reads them, and they took 8 min 47 s in the first trial: 1 min
52 s in the floorplan stage and 1 min 47 s, 2 min 39 s and 2 min 29 s after
global placement, resizing and detailed placement. Every stage target keeps
its own recipe and its checks, and every check of the first trial still runs
with its failing cases.

Detailed placement gives the same database as the flow's own run. The SHA-1
of every stage database from synthesis to detailed placement in the second
trial (four threads, no stage reports) equals that of the first trial and of
the trial of commit adb97f4 (eight threads, with the reports).

.. code-block:: text

   3_3_place_gp                     820           1555 21e332e65e708796d52a
   3_4_place_resized                 93           1306 67aa5a3f0044e3c5d7fa
   3_5_place_dp                     148           1476 d5ac7a52db79a3b594a4

3. Time per step
================

The table below gives the wall time of each step. In the second trial the
function checks ran beside the flow, and the four checks of the placed
database beside the early sign-off, so those rows are not on the path that
sets the total. Rows 3_1 to 3_5 are the stages of placement.

=============================================== ========= =========
Step                                            03efafe   ad9c265
=============================================== ========= =========
Model tests and case check                      0:05      0:05
Four-state simulation and its failing case      0:15      0:20
Function checks (-j 4, then -j 2)               8:18      17:30
Synthesis                                       4:38      5:57
Floorplan                                       4:34      3:17
Placement                                       25:37     22:41
3_1 global placement without pins               2:57      4:14
3_2 pin placement                               0:27      0:38
3_3 timing-driven global placement              12:37     13:40
3_4 resizing                                    4:15      1:33
3_5 detailed placement and scan chains          5:13      2:28
Floorplan and chain check                       0:19      0:21
Its failing cases                               1:24      1:24
Scan shift simulation                           1:14      1:22
Its failing cases                               2:22      2:37
Early sign-off (-j 15, then -j 2)               2:10      5:53
Total                                           51:00     37:51
=============================================== ========= =========

4. What is left
===============

The aim of 20 minutes is not reached. Synthesis, floorplan and placement
are the flow's own stages and set the total. Without the stage reports
they took 26 min 2 s at the first trial's speeds (4:38, 2:42 and 18:42),
and timing-driven global placement alone took 12 min 37 s. This
estimate is not a measured run. A shorter CI needs a faster placement in
the flow itself, which is outside CI.

The checks of the placed database take about 6 minutes, set by the early
sign-off on two threads. The scan shift simulation builds its model with
Verilator on four threads, so the early sign-off can take no more within
six threads. The early sign-off took 2 min 10 s on 15 threads.

When one of the two parallel parts fails, make waits for the other part
before it stops, so a failing function check is reported only after
placement, up to 30 minutes after it failed.

5. Later trials
===============

The first trial of commit 251634b failed after 79 minutes, at the lowest
priority beside a detailed route on 14 threads: the case check
(``tests/gen_cases.py --check``) took the new unmatched-constraint case for
a stale testbench case. The check now skips folders without ``meta.hex``.
The trial of the fix, commit 4af5567, passed in 28 min 28 s beside a
sign-off run on eight threads, with every check and failing case of the
earlier trials and the new ``unmatched-fails`` case. The trial of commit
fef10f4, which adds the shared sign-off settings file and the ECO
revision's configuration, passed in 25 min 1 s with only a closure-stage
estimate on four threads beside it.
The trial of commit 931f90d, the first with the closure stage's clock
edits and held wires (which CI does not run), passed in 30 min 11 s at a
lower priority (nice 5) beside the closure stage's detailed routing on
eight threads. Later commits change the closure stage's scripts, the
Makefile's closure targets and documents; no trial ran on them.

The trial of commit 1134850, the first with the four-round closure stage
(which CI does not run), passed in 32 min 22 s at nice 5 beside the
closure stage's repair and detailed routing on 14 threads.

6. Twelve threads
=================

``make ci`` now gives the flow eight threads and the function checks four
beside it, and runs the early sign-off on four threads beside the scan
shift simulation and the floorplan checks as three parallel parts, so CI
uses twelve of the 15 cores at most. The five placement databases are the
same, bit for bit, on eight threads as on four (a placement run of commit
760b28c on eight threads, compared by checksum with that commit's CI
trial on four):

.. code-block:: text

   3_1_place_gp_skip_io             131            973 69da27a71eff7d27c2e2
   3_3_place_gp                     498           1558 21e332e65e708796d52a
   3_5_place_dp                     118           1477 d5ac7a52db79a3b594a4

The trial of commit aa14cec passed in 27 min 12 s at nice 10, beside the
ECO's third round (repair, then detailed routing on eight threads) and
the base revision's release sign-off on four. Its step times:

=============================================== =========
Step                                            aa14cec
=============================================== =========
Function checks (-j 4)                          8:14
Synthesis                                       3:28
Floorplan                                       1:52
Placement                                       17:01
3_3 timing-driven global placement              9:58
Checks of the placed database, in parallel      3:45
Total                                           27:12
=============================================== =========

The checks of the placed database took 3 min 45 s against about 6
minutes before. Timing-driven global placement took about as long on eight
threads as on four (9 min 58 s here, 9 min 39 s in the trial of commit
760b28c, both under load), since most of its time goes to the timing
passes between its iterations. The total is still set by the flow's
placement, and the aim of 20 minutes is not reached. The CI run of the
landing before this change took 24 min 20 s on six threads.

The trial of commit d2f634e passed in 23 min 15 s alone on the machine,
with timing-driven global placement in 8 min 16 s.

7. The held-request flags
=========================

The trial of commit eecd376, the first with the context groups' held-request
flags (run flags1), passed in 20 min 44 s at nice 10 beside run clean3's
placement and clock tree. Its flow stages, from their logs:

=============================================== =========
Step                                            eecd376
=============================================== =========
Synthesis (Yosys)                               3:06
Floorplan (four stages)                         1:34
3_1 global placement without pins               2:02
3_2 pin placement                               0:22
3_3 timing-driven global placement              7:17
3_4 resizing                                    1:06
3_5 detailed placement and scan chains          1:49
Checks of the placed database, in parallel      3:20
Total                                           20:44
=============================================== =========

Timing-driven global placement took 7 min 17 s against 8 min 16 s in the
trial of commit d2f634e, which ran alone. Its placement databases equal
those of run clean3 and of run flags1 on four threads, bit for bit. The
aim of 20 minutes is still not reached under this load; no trial of the
change ran alone.


8. The frozen outline
=====================

The trial of commit 7dcaa89 (the floorplan in the frozen outline, and the
closure changes after run clean3, which CI does not run) passed in
12 min 28 s at nice 10 beside run clean4's placement and tree. Its flow
stages, from their logs:

=============================================== =========
Step                                            7dcaa89
=============================================== =========
Synthesis (Yosys)                               2:07
Floorplan (four stages)                         0:58
3_1 global placement without pins               1:18
3_2 pin placement                               0:12
3_3 timing-driven global placement              4:26
3_4 resizing                                    0:39
3_5 detailed placement and scan chains          0:53
Wall time of .ci/run                            12:28
=============================================== =========

Every stage was faster than in the trial of commit eecd376, synthesis too,
whose input did not change, and run clean4's own synthesis and placement
took 138 s and 631 s against run clean3's 213 s and 1,044 s. So the
machine ran faster on this day, and the share of the outline in the gain
is not known. The placement database equals run clean4's (eight threads
both), bit for bit.

9. The Makefile in sections
===========================

The trial of commit 27acd3b (the Makefile's CI, sign-off, views and
closure sections moved to ``mk/``, three new tests in the function checks:
the SPEF estimates, the closure stage's retry and the content-based step
stamps) ran ``.ci/run`` on a fresh clone with an empty ``HOME`` and only
``PATH`` in the environment, at nice 10, beside run clean6's placement
and tree. It passed in 13 min 14 s (794 s). Its flow stages, from their
logs:

=============================================== =========
Step                                            27acd3b
=============================================== =========
Synthesis (Yosys)                               1:59
Floorplan (2_1 only; the other three are short) 0:21
3_1 global placement without pins               1:16
3_2 pin placement                               0:15
3_3 timing-driven global placement              4:51
3_4 resizing                                    0:42
3_5 detailed placement and scan chains          1:01
Wall time of .ci/run                            13:14
=============================================== =========

The placement database equals runs clean4's, clean5's and clean6's, bit
for bit (sha1 9e53798).

10. Trial of ed055bc
====================

``.ci/run`` on a fresh clone of commit ed055bc, with ``env -i``, ``PATH``
only, an empty ``HOME`` and nice 10, passed in 10 min 56 s (16:03:36 to
16:14:32 UTC on 28 December). Beside it ran a repair session of run
clean7's first base round on eight threads (``runs/clean7.rst``, section
4) and, from 16:12, the same round again. The step times were not read.

===============================================================================
Run flags1: held-request flags in the context groups
===============================================================================

1. Cause
========

The closure runs (closure6, closure7, clean1) lost setup on the end unit's
paths from ``end_context`` to ``end_pointer`` in every round that buffered
them, and the fourth round met them only by delaying the capture clock. The
end unit's registers are not far from each other. The path leaves the offer
register, reaches every context group, where each group compared the
register's context number with its own eight contexts (``end_offered``),
passes the groups' ended-walk selection and returns to the end unit's
selection and the same register, within one cycle. The refill request
register had the same round trip: each group decoded ``refill_context``
into ``refill_offered``, which gates ``refill_wanted``, the group's waiting
request, and the winner returns to the refill register.

On run clean2's placed database (commit 83889e6, placement parasitics,
ideal clocks, SS) both round trips are among the worst paths:

.. code-block:: text

   u_walk_core.u_refill.refill_slot[3]  -21.2 ps   (from refill_context)
   u_walk_core.u_end.end_depth[7]        +3.2 ps
   u_walk_core.u_end.end_pointer[10]    +12.6 ps   (from end_context[0])
     end_context[0]/QN  65.0 ps, then 931 ps through 23 cells, 14 of them
     buffers or gates driving more than 10 fF
   end unit registers spread over x 161.2 to 301.6 um, y 111.2 to 119.6 um

2. Change
=========

Each context group now keeps a flag per context for each register (commits
2d4b67b and 1ff7af8). The end flag loads with the offer register (when it
is empty or accepted) from the group's own grant and the end unit's
``ended_taken``. The refill flag loads the same way from the group's
waiting-request grant and ``wanted_taken``. A pick's own request taken in
the same cycle is marked by a one-bit register per group in the refill unit
(``refill_direct``), which the group combines with its own pick of the
load cycle. The end unit's ``end_context`` register and the groups'
``ended_index`` are gone, since nothing reads them. The groups decode no
register's context number, so neither register's output crosses the groups
and returns to it in one cycle. Synthesis went from 70,065 to 70,489
cells (11,867 to 12,011 flip-flops and clock gates) and from 34,524.5 to
34,611.7 um2.

The flags equal the decoded comparisons in every cycle, so the ports'
behavior should not change. A probe (not committed) ran all twelve
testbench tests on Verilator with the RTL before and after the change,
with the four-state simulation's SRAM models, and wrote every port of the
slice at each rising ``clk`` edge. The two traces were equal in every test
(9,833 to 70,965 cycles each). The probe was seen to fail on two broken
copies of the change: an end flag that loads in every cycle (the ``order``
test's trace differs and the testbench fails; ``workload`` has no
back-pressure on results and stays equal) and a refill flag that ignores
waiting requests (the testbench's watchdog stops ``workload``,
``refill_end`` and ``order``).

The function checks of CI (``make function``: design, bench, coverage,
mutants) pass on the change with the same figures as before: 5.026 node
steps per cycle, mutants 93.3% and 85.0% in control. The placed database
passes the floorplan and chain check, the scan shift simulation, the
four-state simulation, every failing case and ``signoff run --early``
(placement, sdc, constrained, exceptions).

3. Placement and global route
=============================

The flow ran from synthesis to global route on four threads, beside run
clean2's routing (``make synth floorplan place cts grt``, a work tree of
the change). The table below gives the placed figures (as in section 1)
and the flow's own global-route report after its repair.

=============================== ================ ============= =============
Figure                          Before (clean2)  End flag only Both flags
=============================== ================ ============= =============
Placed WNS at SS (ps)           -21.2            -35.0         +16.0
Placed TNS (ps)                 -25.8            -250.8        0.0
Worst end unit endpoint (ps)    +3.2             +64.8         +59.7
Worst refill endpoint (ps)      -21.2            -35.0         +16.0
Global-route WNS (ps)           -34.9            not run       0.0 (+0.45)
Global-route TNS (ps)           -154.2           not run       0.0
Setup endpoints at repair       117              not run       48
Hold endpoints at repair        72               not run       179
Hold buffers at global route    76               not run       173
Wire length (um)                979,693          not run       970,353
M2 and M3 usage, whole die      27.3%, 25.4%     not run       27.4%, 25.8%
=============================== ================ ============= =============

With the end flag alone, the refill paths became the worst, 12 of them
failing at placement, so the refill flag followed before the run went on.
Run clean2's worst global-route path ran from a context's ``node`` register
through the bank grant and the group's pick to ``refill_slot[1]``; with both
flags the worst is ``u_update_unit.u_registers.command_row[7]`` to
``u_command.result_index[7]`` at +0.45 ps.

4. Not run
==========

Detailed routing, the closure rounds, the ECO and the sign-off of the
change run in run clean3, a ``make signoff`` from a clean checkout of
commit e2d6ced. The global-route stage took 38 min 34 s here on four
threads beside other work, so its time is not comparable with run clean2's
28 min 31 s on eight.

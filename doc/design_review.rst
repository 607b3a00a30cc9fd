===============================================================================
Huntly-UCM matcher slice design review
===============================================================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R10 came from the first pass and R11 to R15 from a second
pass over the plan. Each row gives the failing case, its severity, the fix
that the specification now states, and the testbench run or flow run that
covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One shared key-store port with 3-byte refills needs 10 reads and up to
       4 row writes per 62-step walk, 87% to 106% busy, capping the rate at
       4.43 steps per cycle with 65-byte paths.
     - serious
     - Two stores as separate ports, a refill reads only the stores it
       touches, the next 4 bytes are requested when the window's last nibble
       issues, refills first, and a context is ready only with its next nibble
       (specification 3.3).
     - ``longpath``: 32-byte hostnames with 65 to 96-byte paths at 0.75 steps
       per pipe per cycle. Store occupancy is not measured (the bench sees
       only the ports).
   * - R2
     - A blocked request and a shorter allowed request of the same flow swap
       results, and the chip applies the wrong action.
     - serious
     - Results in request order within each flow, completion order across
       flows (specification 3.5).
     - ``order`` (random and long result stalls) and every run: results matched by flow ID in order.
   * - R3
     - ``example.com`` with no path carries its exact-host match on its last
       nibble, which ``badexample.com`` also passes.
     - serious
     - The key builder appends ``/`` to an empty path (specification 2.1).
     - ``keys``: the four look-alike hostnames with and without a path.
   * - R4
     - A walk that ends one step after its refill request frees its context,
       and the late refill lands in the next walk's window.
     - serious
     - A context is freed only with no refill outstanding (specification 3.3).
     - ``refill_end``: walks ending on a window's last nibble under key-builder
       traffic.
   * - R5
     - A walk delayed across a parent write fetches the old child array after
       software has reused it.
     - serious
     - The drain register; software reuses nodes and result entries only after
       it reads idle (interface 4.4 and 7).
     - ``update``: parent write mid-traffic, reuse after idle, results old or
       new and never the reused array's.
   * - R6
     - A hostname over 128 bytes ends inside a row that already holds earlier
       bytes, and a whole-row write destroys them.
     - serious
     - The key builder reads the wrapped row back and merges it
       (specification 2.1).
     - ``keys``: hostnames of 127, 128, 129, 140, 160, 161 and 253 bytes with
       and without a path.
   * - R7
     - A reset meeting an update leaves no commit point: the core loses the
       completion, or the staging buffer is cleared under a passed command.
     - serious
     - The bank write edge is the commit point, seen by the AXI4-Lite side
       across either reset; SLVERR only without a commit; no staging reset
       (specification 5.3, interface 4.3).
     - ``command_reset``: each reset in every core cycle from the W handshake
       to BVALID, in both ``lite_clk`` phases.
   * - R8
     - Closed clock gates hide the synchronous reset from done contexts, which
       send pre-reset results after a reset.
     - serious
     - Every gate's enable except the staging words' includes its domain's
       reset, and the minimum reset length counts the gate (specification
       5.2).
     - ``reset_core`` with results stalled; the four-state simulation.
   * - R9
     - Repair to base limits leaves 1,200 to 2,000 segments between 90 and
       120 ps and hold slack near zero, so the ECO revision exceeds 4%.
     - serious
     - The base flow repairs to 90 ps and 5 ps of hold slack at FF, and each
       routed run records the ECO's candidates (specification 8).
     - Each routed run's record of nets over 90 ps and hold endpoints under
       10 ps. At global route of run full1: 38 data nets over 90 ps and
       2,202 hold endpoints under 10 ps (7 under 5 ps), 2,240 in all against
       1,000, which misses; the ECO's 4% allows 3,633. Routed (run full1,
       flow SPEF): 441 data nets, 9 clock nets and 2,061 hold endpoints
       (241 under 5 ps), 2,502 in all, which misses 1,000 and stays inside
       3,633. Routed with the gate-population tree (run full2, flow SPEF):
       323 data nets, 4 clock nets and 401 hold endpoints (69 under 5 ps),
       724 in all, which meets 1,000; the ECO's 4% of 84,219 allows 3,368.
       After the base revision's second closure round (run closure3, signed
       off): 18 data nets, no clock net and 196 hold endpoints (3 under
       5 ps), 214 in all. The ECO's repair on the third round's result
       changed 1,817 cells, 2.14% of 84,962 (run eco1, estimate). On the
       signed-off base (run closure7) the count is 188, and the signed-off
       ECO revision changed 565 cells, 0.66% of 85,009 (run eco5, sign-off).
   * - R10
     - The macros obstruct M1 to M4, so crossbar buses on M4 cannot pass over
       them.
     - minor
     - Over the macro rows the buses use M6 only (specification 7.3).
     - Global-route usage by layer over the macro rows and the band at the
       first global route (run full1): no overflow on any layer; over the
       macro rows M4 carries 11.2% and 18.4% and M6 10.9% and 16.4% of their
       free tracks, and the band M2 74.9%, M4 51.1% and M6 34.8%, by
       ``scripts/route_usage.py``.
   * - R11
     - ``DRAIN`` reads idle while a walk in setup holds an old start node or a
       stalled result still has to read the result table.
     - serious
     - ``DRAIN`` captures every request from its first beat until its
       result-table read completes (interface 4.4).
     - ``update``: ``DRAIN`` written with results stalled.
   * - R12
     - A 16-bit child base with its off-chip flag leaves 15 bits for a 20-bit
       continuation pointer, so DRAM node 40,000 returns as 7,232.
     - serious
     - The result base is 8 bits, and bits 60:56 give pointer bits 19:15 for
       an off-chip child (specification 2.4 and 2.5).
     - ``continuation``: pointers above 32,767 and near 2^20.
   * - R13
     - A core reset clears a readback in flight and the AXI4-Lite read never
       completes, and the port keeps accepting bank accesses during the reset.
     - serious
     - Reads are answered from AXI4-Lite registers and never wait on the core;
       a readback is a command with a B response; the port accepts nothing
       while the core is in reset (interface 4 and 6).
     - ``command_reset``: a read in flight across a core reset, and a core
       reset in every cycle of a readback command.
   * - R14
     - A ``lite_rst_n`` opens the staging buffer's clock gate and loads it
       while a passed command still has to write the staged word.
     - serious
     - The staging words' gates open only for an accepted write to that word
       (specification 6, interface 4.2).
     - ``command_reset``: a lite reset in every core cycle of a node-bank
       command, with all 256 bits read back.
   * - R15
     - Crossing paths are timed with no allowance for skew between the two
       clock ports, so 20 ps of skew fails hold after repair to 5 ps.
     - serious
     - The ports' skew is limited to 20 ps and added to the setup and hold
       uncertainty between the clocks (specification 5.1, integration notes
       2).
     - The SDC's inter-clock uncertainty, timed at placement and sign-off.

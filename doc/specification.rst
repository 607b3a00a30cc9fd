===============================================================================
Huntly-UCM matcher slice specification
===============================================================================

1. Design
=========

``ucm_slice`` matches the hostname and path of a web request against the hot
top of a category trie and returns the category and action of the deepest
matching rule. Requests arrive on a 256-bit AXI4-Stream on the west edge and
results leave on a 64-bit AXI4-Stream on the east edge. The trie, the
start-node table and the result table are loaded over a 32-bit AXI4-Lite port
on the south edge. A walk that leaves the on-chip trie returns a continuation
pointer, and the chip's DRAM walker carries it on.

The slice is one flat level of about 50,000 cells and 12 SRAM macros in
ASAP7. The core runs at 937.5 MHz and the AXI4-Lite slave at half that rate.
The ports and registers are specified in the interface specification, which
holds every rule needed to verify the slice from its pins.

1.1 Data flow
-------------

A request passes through the units below in order.

============== ================================================================
Unit           Function
============== ================================================================
key builder    frames the request, reverses and case-folds the hostname,
               appends the path and writes the key into one of 64 key slots
walk setup     reads the key's first 5 bytes, looks up the start node, takes
               a walk context and loads its first 4-byte window
walk scheduler holds 8 contexts per walk pipe, allocates pipes to banks and
               picks one context per granted bank each cycle
window refill  reads the next 4 key bytes for a context from the key store
node banks     eight banks of 1,024 nodes each
bank crossbar  carries addresses from pipes to banks and nodes back
walk pipes     one 4-bit stride step per cycle each
result unit    orders results within each flow, reads the result table and
               sends the result beat
update unit    AXI4-Lite slave, staging buffer, drain register and bank
               cycle injection
============== ================================================================

1.2 Sizes
---------

The table below gives the sizes that the RTL fixes. ``WALK_PIPES`` in
``ucm_pkg`` sets the number of pipes, and the contexts follow it.

=================== ======== =====================================================
Item                Value    Note
=================== ======== =====================================================
``WALK_PIPES``      6        accepted range 4 to 8, chosen at trial synthesis
contexts            48       8 per walk pipe
key slots           64       128 bytes each
node banks          8        ``fakeram7_256x256``, 4 nodes a word, 8,192 nodes
key stores          2        ``fakeram_256x128``, 16 bytes of each 32-byte row
start-node table    256 x 32 ``fakeram7_256x32``, indexed by the key's first byte
result table        256 x 32 ``fakeram7_256x32``
=================== ======== =====================================================

2. Data formats
===============

2.1 Key
-------

The key is built from the request as follows.

1. The hostname runs from the first request byte up to, not including, the
   first ``/``. The path runs from that ``/`` to the end of the request. A
   request without a ``/`` has an empty path.
2. The hostname bytes are reversed and ASCII upper-case letters (0x41 to 0x5A)
   are folded to lower case. Path bytes are not changed.
3. An empty path is replaced by the single byte ``/``, because an empty HTTP
   path means ``/``. Every hostname in a key therefore ends on a ``/``, so an
   exact-host rule (``moc.elpmaxe/``) is told apart from a longer name
   (``moc.elpmaxedab``).
4. The key is the reversed hostname followed by the path, cut to its first
   128 bytes. When the hostname is longer than 128 bytes the key holds the
   reversed last 128 bytes of the hostname and no path. A key that was cut
   sets the truncated flag of the result.

For example, ``WWW.Example.com/Files`` gives the key ``moc.elpmaxe.www/Files``
(21 bytes), and ``example.com`` gives ``moc.elpmaxe/`` (12 bytes).

A key slot is a circular buffer of 128 bytes in four rows of 32. Hostname
byte ``i`` is written at offset ``(127 - i) mod 128`` and path byte ``j`` at
offset ``j``, so the key starts at offset ``(128 - H) mod 128`` for a hostname
of ``H`` bytes and runs upwards, wrapping from 127 to 0. Bytes 0 to 15 of a
row are held in key store 0 and bytes 16 to 31 in key store 1, at address
``{slot, row}``. The macros have no byte enable, so a hostname of over 128
bytes that ends inside a row, and a long path whose last row meets the
hostname's first row, need that row read back and merged before it is
written.

2.2 Nibbles and key positions
-----------------------------

Key byte ``k`` holds nibbles ``2k`` (bits 7:4) and ``2k + 1`` (bits 3:0), so
the high nibble of each byte is stepped first. A key of ``K`` bytes has
``2K`` nibbles. The first byte (nibbles 0 and 1) selects the start node, and
the walk steps from nibble 2 onwards.

2.3 Start-node entry
--------------------

Each of the 256 start-node entries is a 32-bit word, indexed by the key's
first byte. Its fields are listed below.

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
31      valid        1: the first byte has a subtree; 0: the walk ends with no
                     match and no continuation, whatever ``off_chip`` holds
30      off_chip     1: the subtree lies off chip; the walk ends at once with a
                     continuation to ``pointer`` at depth 2, for a one-byte key
                     too
29:20   reserved     written as 0, ignored
19:0    pointer      node index; an on-chip start node uses bits 12:0, and bits
                     19:13 must be 0
======= ============ ===========================================================

2.4 Node
--------

A node is 64 bits. A 256-bit bank word holds four nodes, node slot 0 in bits
63:0 up to slot 3 in bits 255:192. The fields are listed below.

======= ============= ==========================================================
Bits    Field         Meaning
======= ============= ==========================================================
15:0    child_map     bit ``n`` set: nibble value ``n`` has a child
31:16   match_map     bit ``n`` set: stepping nibble ``n`` completes a rule
46:32   child_base    index of the first child; on chip, bits 44:32 are the
                      13-bit node index and bits 46:45 are 0
47      off_chip      1: the children lie in the DRAM trie
55:48   result_base   result-table index of the first rule
60:56   pointer_high  bits 19:15 of the continuation pointer when ``off_chip``
                      is 1, else ignored
63:61   reserved      written as 0, ignored
======= ============= ==========================================================

A node index is 13 bits. Bits 2:0 select the bank, bits 4:3 the node slot in
the word and bits 12:5 the bank row, so that consecutive siblings lie in
different banks.

2.5 Step
--------

A walk holds a current node, the position ``p`` of the next nibble and the
deepest match so far. A step on nibble value ``n`` of node ``N`` does the
following.

1. If ``N.match_map[n]`` is set, the deepest match becomes result index
   ``N.result_base + popcount(N.match_map[n-1:0])``, modulo 256.
2. If ``p`` is the last nibble of the key (``p = 2K - 1``), the walk ends.
3. If ``N.child_map[n]`` is clear, the walk ends.
4. If ``N.off_chip`` is set, the walk ends with a continuation. The pointer is
   ``{N.pointer_high, N.child_base[14:0]} + popcount(N.child_map[n-1:0])``,
   modulo 2^20, and the continuation depth is ``p + 1``, the number of
   nibbles consumed.
5. Otherwise the next node is ``N.child_base[12:0] +
   popcount(N.child_map[n-1:0])``, modulo 8,192, and ``p`` advances by one.

Each step reads one node from a bank, so a walk's step count is its number of
node reads. A walk from an on-chip start node takes at most ``2K - 2`` steps,
62 for a 32-byte key.

2.6 Result
----------

Every request gives exactly one result beat. The result table entry of the
deepest match gives category and action, and a walk without a match returns
category 0 and action 0. The result-table entry format is listed below.

======= ========= ==============================================================
Bits    Field     Meaning
======= ========= ==============================================================
11:0    category  rule category
15:12   action    rule action
31:16   reserved  written as 0, ignored
======= ========= ==============================================================

The result beat is given in the interface specification, section 3.

3. Walk loop
============

3.1 Stages
----------

A walk's node fetches form a dependent loop of six stages. A context that
wins its bank every time issues its next fetch exactly 6 cycles after the
previous one. The stages are listed below.

===== ============================================================= ==========================
Stage Work                                                          Ends in
===== ============================================================= ==========================
C1    SRAM read, node slot select 4:1 (64 bits)                     bank output register
C2    read crossbar, 8:1 select at the pipe by its delayed grant    pipe node register
C3    stride step (popcounts, adds, end tests, window shift)        context registers
C4    pipe-by-bank allocation over registered request counts        grant register
C5    context pick for the granted bank, address and nibble         pipe issue register
C6    address crossbar, 6:1 select at the bank                      SRAM address pins
===== ============================================================= ==========================

3.2 Allocation and pick
-----------------------

Each pipe keeps, for each bank, a registered count of its ready contexts that
want that bank. C4 finds a maximal matching of pipes to banks with rotating
priority and decrements each granted count in the same cycle, so the next
allocation never counts a context that C5 is about to pick. C5 picks one of
the pipe's ready contexts that want the granted bank, with rotating priority
within the pipe's group of 8. The nibble for the step is extracted in C5 and
carried with the issue, so C3 does not read the context's window.

A context is ready when it holds a walk, its window holds the next nibble, it
has no fetch in flight and it has not ended.

3.3 Window refill
-----------------

Each context holds a 4-byte window of its key. When C5 issues the last
nibble of the window, the context requests the next 4 key bytes. Refills have
the first priority at the key stores and return within 5 cycles, so the
window holds the next nibble by the context's next allocation when the port
is free. The two key stores are separate ports, and a refill reads only the
stores that its 4 bytes touch. A context is freed only when it has no refill
outstanding, so a late refill never lands in the window of the context's
next walk.

Key-store users are served in this order: window refill, walk setup, key
builder.

3.4 Updates in the loop
-----------------------

An update or a readback takes one bank for one cycle. The update unit asks
for the bank at least two cycles ahead, and C4 leaves that bank out of the
allocation whose C6 falls in that cycle. A walk therefore never reads a node
in the cycle that it is written, and a walk that reads it earlier or later
sees the whole old or whole new word. A readback's node returns on the read
crossbar to the update unit.

3.5 Result order
----------------

Results leave in request order within each flow ID and in completion order
across flows. At setup a walk records the youngest earlier request of the
same flow ID whose result has not yet passed to the result unit, and its own
result waits for that one.

4. Rate
=======

The slice sustains at least 0.75 node steps per pipe per cycle, 4.5 node steps
per cycle with 6 pipes. A 32-byte hostname with no path takes 64 steps, so
the rate gives one hostname per 14.2 cycles, within the requirement of one per
15 cycles. The loop allows one step per context every 6 cycles, so a pipe
with all 8 contexts ready can issue every cycle, and the spare contexts
absorb bank contention. The rate assumes that node reads spread evenly over
the eight banks. A bank serves one read a cycle, so a workload whose busiest
bank takes a share s of the node reads gives at most 1/s steps per cycle.

The rate is measured by the testbench's sustained workload, whose trie holds
its hostnames deep enough that walks run the whole key and whose hostnames
share realistic top-level suffixes.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The slice has two clock inputs, listed below. They are synchronous and come
from one clock generator.

============ ========== ===============================================
Clock        Period     Domain
============ ========== ===============================================
``clk``      1066.67 ps everything except the AXI4-Lite slave
``lite_clk`` 2133.33 ps AXI4-Lite slave, registers and staging buffer
============ ========== ===============================================

Data passes between the domains without synchronizers, and every crossing
path is timed in one core period. The rising edges of both clocks must be
aligned at the slice boundary within 20 ps. That skew is added to the setup
and hold uncertainty of every crossing path in both directions, and the
``lite_clk`` tree is built to the core tree's insertion delay.

5.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``lite_rst_n`` for ``lite_clk``. Each may be asserted at any time and passes a
two-stage synchronizer before it resets the domain's flip-flops synchronously.
Every clock gate's enable except the staging words' includes its domain's
synchronized reset, so gated registers see the reset. The SRAMs are not reset.

The minimum reset lengths are listed below. Each covers the synchronizer, a
closed clock gate and the longest handshake that the reset must clear.

============== ========================= ========================================
Reset          Minimum length            Reason
============== ========================= ========================================
``rst_n``      16 ``clk`` cycles         2 synchronizer stages, 1 gate cycle,
                                         and 8 ``lite_clk`` edges so that the
                                         AXI4-Lite side sees the core reset
``lite_rst_n`` 8 ``lite_clk`` cycles     2 synchronizer stages, 1 gate cycle,
                                         and every command already passed to
                                         the core has committed before it ends
============== ========================= ========================================

At power-up both resets must be asserted together.

5.3 A reset of one domain alone
-------------------------------

After power-up the flip-flops hold unknown values until a reset. Every
control output of a port (the VALID, READY and response signals) is known
from the fourth edge of its clock with that domain's reset asserted, and is
held low while the reset lasts.

A core reset (``rst_n`` alone) ends every walk and drops every request that
has not yet given its result beat, including a request part-way through the
request stream. Key slots, contexts, the result queue and the drain register
are cleared. Node banks and tables keep their contents. While the core is in
reset the request port holds ``s_axis_req_tready`` low, the result port holds
``m_axis_res_tvalid`` low, and the AXI4-Lite port holds ``AWREADY``,
``WREADY`` and ``ARREADY`` low. A command caught by the core reset is answered
OKAY if its bank write took place and SLVERR if it did not.

An AXI4-Lite reset (``lite_rst_n`` alone) returns the AXI4-Lite slave and its
registers to their reset values, except the staging buffer, which has no
reset. Walks go on. A command already passed to the core still commits with
the staged word and its response is lost. A command not yet passed is
dropped. While the AXI4-Lite side is in reset its port holds every READY and
VALID low.

5.4 Modes
---------

The slice has two modes, listed below. One SDC serves both and takes the mode
from ``SIGNOFF_MODE``. The flow reads it with no mode set and ``scan_en``
free, so shift paths get hold repair together with the functional paths.

========= ================================= ===================
Mode      Clocks                            Case analysis
========= ================================= ===================
``func``  as in section 5.1                 ``scan_en`` = 0
``shift`` ``clk`` and ``lite_clk`` at 10 ns ``scan_en`` = 1
========= ================================= ===================

6. Test structures
==================

Every functional flip-flop except the reset synchronizers is a scan flip-flop.
Synthesis maps flip-flops to ``DFFHQNx1``, and a database script swaps them
for ``SDFHx1`` after the floorplan. ``SDFHx1`` has only an inverted output,
so chains invert at each stage. There are 8 chains. Chains 0 to 6 hold core
flip-flops, balanced in length, and chain 7 holds the ``lite_clk``
flip-flops. No chain crosses a domain. Clock gates are ``ICGx1_ASAP7_75t_L``
cells inside the ``clock_gate`` wrapper, with the test enable on ``scan_en``,
and the clock-tree stage resizes them (section 7.4). Each context, each
staging-buffer word and each pipe stage register group has its own gate.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, each port with a
buffer of its own beside the pin. The chains are stitched twice. At detailed
placement the core flip-flops are cut into seven strips of equal count from
west to east, in chain order, and each chain runs north through the west
half of its strip and back south through the east half, so that it starts
and ends near the south pins. After the clock tree the same ports are
stitched again by clock leaf, ahead of hold repair, because a scan hop
between flip-flops on different leaves is a hold path across the tree's
skew. The strips are then cut between whole leaves where the counts allow,
and each chain takes its leaves in the same loop. It stays on a leaf until
the leaf is done, and between leaves it takes, among the next six leaves of
the loop, the one with the least cost: the hop's length in um plus 4 um for
each ps by which the next leaf's clock comes later. The chain lengths differ
by at most one. During shift
both clocks run on the same 100 MHz edges, the enable overrides every D
input and every clock gate's enable, and ``scan_out[i]`` gives the bit
shifted in L cycles earlier, inverted when the chain length L is odd.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 1.6:1 rectangle at 46% starting utilization, counted as
standard-cell area after the scan swap plus macro area, over the core area.
The macro areas are listed below.

==================== ===== ================ ==========
Macro                Count Size (um)        Area (um2)
==================== ===== ================ ==========
``fakeram7_256x256`` 8     33.25 x 84.00    22,344
``fakeram_256x128``  2     16.72 x 84.00    2,809
``fakeram7_256x32``  2     8.36 x 42.00     702
total                12                     25,855
==================== ===== ================ ==========

With about 8,500 um2 of standard cells the core is about 74,000 um2, or
345 x 215 um. The die outline is fixed from the first synthesis and recorded
at RTL freeze.

The RTL is frozen at the ``rtl/`` folder of commit 65ce84e. The outline
that the floorplan gives it is listed below. A later RTL change needs a
reason from a report, a review or a failing test.

============ ====================== ============
Outline      Size (um)              Area (um2)
============ ====================== ============
die          357.210 x 224.640      80,243.6
core         352.890 x 220.320      77,748.7
============ ====================== ============

One RTL change followed, for a report (commits 2d4b67b and 1ff7af8). The
closure runs found the slowest paths of the design leaving the end unit's
offer register and the refill request register, crossing every context
group's request selection and returning to the same unit in one cycle. The
groups now track which of their contexts those registers hold (unit
interfaces, sections 2.2 and 2.3). The ports' behavior is unchanged cycle
by cycle.

The floorplan script keeps the frozen core for every later netlist, so that
a change of cell area moves only the starting utilization. It had drawn the
outline again from each netlist, and the changed RTL's larger netlist gave
a die of 358.182 x 224.640 um (80,462 um2, run clean3), over
the frozen outline's upper limit of 80,250 um2. In the frozen core that
netlist starts at 46.13%.

7.2 Regions
-----------

The node banks stand in two rows of four along the north and south edges, as
four mirrored pairs. Each pair shares one pin channel at least 14 um wide, so
that its rows get taps. The macro pins are on the left edge in M4, so the
north banks are placed R0 and MY and the south banks MX and R180, with
``rd_out`` facing the central band. The regions are listed below.

================= ==============================================================
Region            Contents
================= ==============================================================
west strip        request pins, key builder, key stores, walk setup, start-node
                  table at the west end of the band
central band      walk pipes and their contexts, allocator at the centre,
                  crossbar buses
pin channels      bank address mux, slot select, bank output register
south centre      AXI4-Lite, scan, clock and reset pins, update unit
east strip        result table, result unit, result pins
================= ==============================================================

7.3 Routing and power
---------------------

Signals route on M2 to M7. The chip keeps one third of the M7 tracks for its
feedthrough buses as four vertical bands, each one twelfth of the core width,
centred at one eighth, three eighths, five eighths and seven eighths of the
width. No slice wire, via or strap uses M7 inside them. The crossbar's bank
buses run east-west along the band on M4 and M6, and over the macro rows on
M6 only, since the macros obstruct M1 to M4.

The standard cells cover about 23% of the rows at global placement, so the
placement density is set by timing, not by area. At a density of 0.60 the
logic fills the band; at 0.48 and 0.36 it spreads into the channels and the
east strip, but the paths that gather from all six pipes and 48 contexts
lose 177 and 443 ps of setup, while the band's M2 load falls only from 60%
to 52% and 46%, because most of it is wiring that crosses the band (run
place3). The density therefore stays at 0.60 with the routability passes
off. The global router alone sees M2 and M3 at half and 60% of their
tracks, and M4 to M6 at 80%, so that longer connections leave the two
lowest layers, where detailed routing spent most of its time on end-of-line
and spacing errors.

The grid has M1 and M2 follow-pin rails, M5 and M6 straps, and M7 straps
outside the reserved bands. The M7 straps are the block's supply pins. The
static drop must stay within 2% of the supply on each rail, with the supply
fed every 20 um along each M7 strap and macro powers of 3.0 mW per node bank,
1.2 mW per key store and 0.5 mW per table.

7.4 Clock tree
--------------

Both clocks enter at the south centre. The trees use LVT cells, and the SRAM
clock pins are balanced with the flip-flop tree. The budget is under 40 ps of
skew among flip-flops at SS and about 300 ps of insertion delay. Every
register clock pin must see at most 60 ps of slew at TT, and every register
on a port path must be clocked within 5% of the period (53.3 ps for ``clk``)
of its clock's mean arrival at every corner, as the sign-off requires.

Every flip-flop is clocked through two cells below the trunk, as listed
below, so that gated and ungated flip-flops have the same depth and no
branch needs delay buffers to match another.

============== ========================== ================================ =========================
Level          Cells                      Placed at                        Bound
============== ========================== ================================ =========================
trunk          ``BUFx24`` root,           by the tree builder              its own clustering
               ``BUFx16f`` and ``BUFx24``
gate or group  ``ICGx2`` to ``ICGx8DC``;  centroid of its leaf buffers     8 leaves within 60 um
               ``BUFx4`` to ``BUFx16f``                                    (group buffers)
               for ungated flip-flops
leaf           ``BUFx4`` to ``BUFx16f``   centroid of its flip-flops       24 clock pins within 30 um
============== ========================== ================================ =========================

The gate and leaf levels are built before the tree, and the tree builder
makes only the trunks of the ``clk`` and ``lite_clk`` port nets. Left to
itself it put two buffer levels under every clock gate and 54 delay buffers
ahead of the ungated flip-flops to match them (run full1). The gates move
because they lay up to 122 um from their flip-flops after placement. Each
gate, group buffer and leaf buffer is the cell whose delay on its estimated
load (pins plus a Steiner estimate of the wire at 0.17 fF/um) is nearest
38 ps at SS, among the cells that keep the slew under about 60 ps at SS.
Equal delays keep a light leaf from coming early, and the slew bound at SS
leaves the 60 ps limit at TT a margin for the routed wires. The leaf bound
keeps a leaf's load under about 40 fF.

The reset synchronizer stages, the ungated registers on port paths and the
other ungated flip-flops get leaves and groups of their own kind. A port
register then never hangs alone on a trunk net, and a synchronizer stage
never shares a leaf with distant flip-flops (both failed the sign-off in run
full1). The trunk is sized with M5 wire parasitics, every trunk net gets the
tree builder's double-spacing rule, and clock nets route on M4 and above.

The tree builder balances its trunk to the gates and group buffers, not to
the leaves below them, and a gate whose leaves lie far apart comes late.
After the tree, each branch whose flip-flops come early gets ``BUFx4``
delay buffers ahead of its gate or group buffer, about 28 ps each, until its
mean arrival is within half a buffer of the 99th percentile of its clock's
branch means, fixed in the first of two rounds. The branches above it
of ``clk`` lie in the result unit at the east end, the furthest from the
root and with the widest gates (leaves up to 271 um apart), and they set
the insertion delay. The reset synchronizers' groups are not padded: their
second stages launch the resets that reach the clock gates' enables, which
are captured at each gate, at the top of its branch, and one pad buffer of
32.9 ps had left the core reset's paths to three gates 3.2 to 21.8 ps of
setup at SS once routed (run clean4).

The SRAM clock pins are taken off the clock net before the tree is built,
since the builder would give them a macro tree of their own and delay the
flip-flop tree to match it. Each group of SRAM clock pins within 30 um of
each other then gets its own branch from the ``clk`` port: a buffer every
60 um on the way, and buffers beside the pins until the SRAM clock reaches
the mean arrival at the flip-flops. Buffers at the root of the ``lite_clk``
tree bring its mean arrival to within 10 ps of the core tree's, so that
paths between the clocks see only the skew of the two trees.

Detailed routing lengthens some clock nets beyond their estimates. The
closure stage of the base revision therefore edits the routed tree before
its repair, from the extracted timing at SS. A clock net whose loads far
from the driver see more than 85 ps of slew gets one ``BUFx16f`` for each
group of such loads (loads within 50 um of each other, groups more than
25 um from the driver), placed halfway between driver and group, so that
each wire is about half as long. 85 ps lies under the ECO revision's 90 ps,
which binds the clock tree's pins too once clocks are propagated, since the
ECO revision keeps this tree. A port register clocked more than 80% of its
port-skew limit after the mean of its clock's flip-flops is moved to the
input net of its leaf buffer, one buffer earlier. The ECO revision makes
neither edit.

8. Timing targets
=================

The slice is signed off at SS (0.63 V, 100 C) with 5% OCV and 10% on the
macros, whose views are typical only, and hold is also met at FF. The slice
is one flat level, so its sign-off timing is the flat timing. The targets
are listed below.

============================= ===============================================
Target                        Value
============================= ===============================================
setup uncertainty             35 ps
hold uncertainty              5 ps (10 ps in the ECO revision)
max transition on data nets   120 ps (90 ps in the ECO revision)
request inputs                430 ps
result outputs                530 ps
AXI4-Lite, both directions    1,070 ps
SLVT cells                    under 28% of cells
hold buffers                  under 10% of cell area
============================= ===============================================

The base flow repairs towards the ECO revision's limits (a slew target of
90 ps and at least 5 ps of hold slack at FF) while the base sign-off keeps the
base limits, so that the ECO revision stays within 4% of instances.

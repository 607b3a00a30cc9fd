===============================================================================
Huntly-UCM matcher slice integration notes
===============================================================================

1. Level
========

``ucm_slice`` is one flat level with no hardened partition inside it. Its
sign-off timing is therefore the flat timing of the block, and the chip times
it through the handed-off Liberty view. The chip carries four slices, each
with its own copy of the on-chip trie.

2. Clocks
=========

The chip must provide the clocks listed below from one clock generator.

============ ========== ==================================================
Clock        Period     Requirement at the slice boundary
============ ========== ==================================================
``clk``      1066.67 ps rising edges aligned with ``lite_clk`` within 20 ps
``lite_clk`` 2133.33 ps half the rate of ``clk``, from the same source
============ ========== ==================================================

Paths between the two domains have no synchronizers and are timed in one
core period. The slice's own analysis adds the 20 ps boundary skew to the
setup and hold uncertainty of every crossing path. The handed-off Liberty
view does not expose these internal paths, so the chip must hold the skew
between the two clock ports within 20 ps at every corner.

During scan shift both clock ports run at 100 MHz.

The slice's clock trees are long, so the chip's top-level tree must allow
for them. On the routed database of run full1 the mean arrival at the
``clk`` flip-flops was 428.9 ps at SS and at the ``lite_clk`` flip-flops
442.6 ps, with the flow's extraction, and the SRAM clock pins were within
19 ps of the ``clk`` mean. The sign-off's own clock latency figure for that
run is 414.4 ps. The slice is not signed off, so these figures will move.

3. Resets
=========

Both resets are active low and may be asserted and released at any time
relative to the clocks. The chip must assert them together at power-up, and
must hold each for at least its minimum length.

============== ===================== ==========================================
Reset          Minimum length        Effect of this reset alone
============== ===================== ==========================================
``rst_n``      16 ``clk`` cycles     walks and unfinished requests are lost;
                                     node banks and tables keep their contents
``lite_rst_n`` 8 ``lite_clk`` cycles AXI4-Lite registers return to reset
                                     values; a command already in the core
                                     completes and its response is lost
============== ===================== ==========================================

4. Floorplan boundary
=====================

4.1 Pins
--------

Pins are grouped by interface as listed below.

================ ================ ====== ==========================================
Interface        Prefix           Edge   Budget
================ ================ ====== ==========================================
request stream   ``s_axis_req_``  west   inputs 430 ps, ``tready`` 530 ps
result stream    ``m_axis_res_``  east   outputs 530 ps, ``tready`` 430 ps
AXI4-Lite        ``s_axil_``      south  1,070 ps both ways
scan             ``scan_``        south  40% of the shift period both ways
clocks, resets                    south  resets bounded by a maximum delay
================ ================ ====== ==========================================

Budgets count from the mean clock arrival at the slice's registers. Inputs
are assumed to be driven by ``BUFx4_ASAP7_75t_L`` and outputs to carry 10 fF.

4.2 Feedthrough bands
---------------------

The slice keeps four vertical M7 bands free for the chip's feedthrough
buses. Each band is one twelfth of the core width, centred at one eighth,
three eighths, five eighths and seven eighths of the core width. No slice
wire, via or strap uses M7 inside them. The bands of the current floorplan
(die 357.210 x 224.640 um, core from x = 2.160 to 355.050 um, run place2) are
listed below, in um from the die's west edge, each running the full core
height.

===== ========= =========
Band  West edge East edge
===== ========= =========
1     31.57     60.98
2     119.79    149.20
3     208.01    237.42
4     296.24    325.64
===== ========= =========

4.3 Supply
----------

The block's supply pins are its M7 straps outside the bands. The static IR
analysis assumes that the chip's M8 straps cross them and feed each net every
20 um along each strap. A coarser feed raises the drop, and the chip must
then recheck the 2% limit on each rail.

5. Software rules
=================

The software rules for trie updates are in the interface specification,
section 7. In short, children are written before their parent, and freed
nodes and result entries are reused only after ``DRAIN`` reads idle. A
node-bank word holds four nodes, so software keeps an image of each word and
rewrites all four.

6. Hand-off views
=================

6.1 Views
---------

Each revision of the slice is handed to chip integration as the views listed
below. ``make views`` writes them from the revision's routed database to
``build/views/REVISION``, beside a copy of that database and of the SDC it
was timed with. The views are built, never committed. ``REVISION=base``
takes the closure stage's final database and the base SDC, and
``REVISION=eco`` the ECO variant's database and SDC. ``VIEWS_ODB``,
``VIEWS_GDS`` and ``VIEWS_SDC`` name other inputs, as for run full1, whose
views were written from the flow's own final database.

The files of one revision are listed below, with MODE ``func`` or ``shift``
and CORNER ``ss``, ``tt`` or ``ff``.

========= =================================== ========================================
View      File                                Written by
========= =================================== ========================================
GDS       ``gds/ucm_slice.gds``               the flow, copied
LEF       ``lef/ucm_slice.lef``               ``write_abstract_lef``
Liberty   ``lib/ucm_slice_MODE_CORNER.lib``   ``write_timing_model``, one session each
Netlist   ``verilog/ucm_slice.v``             ``write_verilog``
SPEF      ``spef/ucm_slice_CORNER.spef``      ``extract_parasitics``, one RC corner
SDC       ``sdc/ucm_slice_MODE.sdc``          ``write_sdc`` at SS
Database  ``database/ucm_slice.odb``          the flow, copied with its SDC source
========= =================================== ========================================

On run full1 the whole target took 9.1 and 11.6 minutes in two runs on four
threads of the shared machine, most of it in the eight timing sessions of
about four minutes each.

6.2 Making of the views
-----------------------

The GDS is the flow's merged layout. Its three SRAM cells are empty, because
the kit's fakeram macros have an abstract and no layout.

The LEF abstract has the die's size (357.210 x 224.640 um), the 500 signal
pins on M4 and M5 and the VDD and VSS straps on M7 as supply pins.
Obstructions follow the routed shapes of every layer, implants included,
bloated by the default factor. The slice's database holds a routing
obstruction over each M7 feedthrough band to keep its own router out, and
those four are removed before the abstract is written, so that the bands
stay open to the chip. The abstract has no antenna data, and it marks the
clock pins ``USE SIGNAL``.

The Liberty views are written at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C) from the platform's NLDM libraries, in each mode. Every view is
written in an OpenROAD session with only its own corner loaded, because with a
second corner in the session the fast view gets the slow corner's
clock-to-output and hides hold misses at the top. A session with SS and FF
loaded wrote the FF view of run full1 with 479.2 ps from ``clk`` to
``m_axis_res_tdata[3]`` at the smallest load, against 305.8 ps written alone
and 480.0 ps at SS. The SDC is read without its driving cell and output load.
``write_timing_model`` counts an input's driving cell into every arc from that
input, the clock ports included, and on run full1 it added the output load to
the clock-to-output arrival a second time (25 ps at SS on
``s_axis_req_tready``). The chip applies its own drivers and loads to the
instance.

Each view holds a setup and a hold check at every timed input, a
clock-to-output arc at every output and the clock insertion of each clock port
(``min_clock_tree_path`` and ``max_clock_tree_path``). The checks are scalar,
for a sharp input edge. The views carry no derate, so the chip must apply its
own on-chip variation to the instance, as the slice's sign-off applies 5%. The
clock-to-output arcs hold the late arrival only. A hold check at the top
against a slice output is therefore optimistic by the spread between the late
and the early path, which on run full1 was 19 to 38 ps at SS and 9 to 24 ps at
FF on the worst output of each interface. Register-to-register paths and the
crossings between the two clocks stay inside the slice and are not in the
views (section 6.5).

Both modes hold ``scan_en`` by case analysis, as the slice's own sign-off
does, so no view has an arc at ``scan_en``. The chip must bound that input
by its own constraint.

ORFS's own abstract step (``do-generate_abstract``) is not used. It writes
into the flow's results, reads the flow's SDC without a mode and with its
driving cells, loads every corner of ``CORNERS`` in one session before it
writes each view, and writes the abstract with ``-bloat_occupied_layers``.
On run full1 that option gave one M7 obstruction over the whole die, which
closes the feedthrough bands.

The platform's clock-gate cells carry a ``when`` condition on their clock
arc, and OpenSTA passes no edge through a gate whose enable or test enable is
held at 1. Every gated register would then be untimed in shift mode, so the
views are written from run-time copies of the sequential libraries without
that condition, as the sign-off reads them.

The SRAM macros have one Liberty view, typical at 0.70 V and 25 C, and every
corner reads it. Their access and setup times would be too short in the SS
view, right in the TT view and too long in the FF view. On run full1 no path
from an input or to an output passes through an SRAM, so none of the three
views is affected, and their arcs are those of standard cells and wires. The
clock insertion to the SRAM clock pins is that of the tree at each corner.
Paths through the SRAMs are inside the slice and are signed off there with the
SRAM cells derated by 10%. Figures of those paths rest on the typical view and
are estimates.

The netlist leaves out fill, decap and tap cells. On run full1 it equals the
flow's final netlist, and the SPEF equals the flow's final SPEF apart from its
date.

The platform's extraction rules hold one process corner. The three corners
therefore share one RC, and ``ucm_slice_ss.spef``, ``ucm_slice_tt.spef`` and
``ucm_slice_ff.spef`` are links to the one extraction. The sign-off extracts
the same way, and its three corner SPEF files of run full1 are identical.

The mode SDCs are written by OpenSTA after the slice's own SDC is read with
the mode set, at SS. Their port budgets count from a reference register
(``-reference_pin``), the register nearest the mean clock arrival at SS, so
they serve timing of the flat netlist with the SPEF, not of the Liberty view.

6.3 Clock insertion
-------------------

The clock insertion in the views of run full1 is listed below: the earliest
and latest arrival from each clock port, from the clock tree arcs, and the
mean arrival at the registers from flat timing. All are without a driving
cell on the clock ports. The figures of section 2 include the SDC's driving
cell and are larger.

====== =============== =========== =============== ===========
Corner ``clk`` (ps)    ``clk``     ``lite_clk``    ``lite_clk``
       earliest/latest mean        earliest/latest mean
====== =============== =========== =============== ===========
SS     285.3 / 438.5   366.0       387.0 / 432.3   406.5
TT     227.6 / 360.1   289.1       293.4 / 326.2   307.6
FF     193.7 / 316.8   245.0       240.9 / 266.8   252.3
====== =============== =========== =============== ===========

6.4 Port timing
---------------

The arcs of the func-mode views of run full1 are listed below, the largest of
each interface in ps: setup and hold checks at the inputs, and
clock-to-output with 10 fF on the output.

======================= ================ ================ ================
Interface               SS               TT               FF
======================= ================ ================ ================
request inputs          -139.5 / 271.2   -147.3 / 225.8   -148.6 / 198.8
result ``tready``       74.8 / 248.3     10.2 / 213.3     -25.3 / 194.4
AXI4-Lite inputs        223.7 / 324.1    133.1 / 249.9    84.6 / 212.5
scan inputs             -154.5 / 293.4   -129.8 / 236.1   -113.7 / 204.1
request ``tready``      622.8            477.6            396.0
result outputs          559.0            425.4            349.8
AXI4-Lite outputs       596.7            438.1            348.6
scan outputs            768.7            573.9            463.1
======================= ================ ================ ================

Against the budgets of section 4.1, counted from the reference register of
each corner, these arcs leave the slack listed below (setup / hold, in ps,
without derates). Output hold is taken from flat timing, since the views hold
the late clock-to-output only. Every budget is met at every corner.

======================= ================ ================ ================
Interface               SS               TT               FF
======================= ================ ================ ================
request inputs          366.7 / 80.4     453.3 / 51.0     499.9 / 35.4
result ``tready``       152.4 / 103.3    295.8 / 63.6     376.7 / 39.7
AXI4-Lite inputs        391.5 / 70.0     583.1 / 47.7     687.8 / 30.9
scan inputs             385.0 / 58.2     439.0 / 40.7     468.4 / 30.0
request ``tready``      253.3 / 195.9    319.8 / 145.4    355.9 / 116.5
result outputs          317.1 / 81.6     372.0 / 56.0     402.1 / 40.3
AXI4-Lite outputs       844.7 / 91.7     902.4 / 61.4     935.6 / 43.9
scan outputs            210.7 / 115.6    326.8 / 79.0     392.2 / 57.8
======================= ================ ================ ================

6.5 Skew between the clock ports
--------------------------------

Paths between ``clk`` and ``lite_clk`` are timed inside the slice with 20 ps
of boundary skew added to their uncertainty both ways (section 2), and the
views do not contain them. ``lite_clk`` may arrive at its port later than
``clk`` by up to 20 ps plus the smaller of the ``clk`` to ``lite_clk`` hold
slack and the ``lite_clk`` to ``clk`` setup slack, and earlier by up to 20 ps
plus the smaller of the other two. The worst slack of these paths on run
full1 (flat, with derates, without driving cells) and the skew that follows
are listed below.

====== ================== ================== ===========================
Corner ``clk`` to         ``lite_clk`` to    ``lite_clk`` relative to
       ``lite_clk`` (ps)  ``clk`` (ps)       ``clk`` (ps)
       setup / hold       setup / hold       
====== ================== ================== ===========================
SS     520.6 / -15.3      103.7 / 98.4       -118.4 to +4.7
TT     646.6 / -7.6       352.2 / 46.6       -66.6 to +12.4
FF     718.0 / -7.2       495.9 / 16.4       -36.4 to +12.8
====== ================== ================== ===========================

On run full1 the chip must therefore bring ``lite_clk`` to the slice between
36.4 ps before and 4.7 ps after ``clk``, not within the 20 ps both ways that
section 2 asks for. The late side is set by the hold check from ``clk`` into
``u_update_unit.u_registers.drain_busy_copy`` at every corner, and the early
side at FF by the hold check from ``lite_clk`` into the node bank SRAM's
write data (``u_walk_core.g_bank[6].u_bank.u_sram.u_macro/wd_in[206]``),
which rests on the typical SRAM view. The slice is not signed off, and these
figures will move with the ECO revision.

6.6 Checks of the views
-----------------------

``make check-views`` reads the views of a revision back and checks them.

- OpenROAD reads the tech LEF with the abstract and all six Liberty views,
  and links a wrapper that instantiates ``ucm_slice`` with every pin
  connected.
- OpenROAD reads the netlist with the kit's cells and the SRAM views, links
  it with as many instances as the database holds apart from physical
  cells, and reads both mode SDCs on it with no name that matches nothing.
- The abstract's signal pins, the Liberty pins and the netlist ports are the
  same 500, the abstract has the die's size, and no M7 shape of the abstract
  lies inside a feedthrough band.
- The GDS has the single top cell ``ucm_slice`` with the die's extent, and
  only the SRAM cells are empty.
- Every clock-to-output and clock tree arc is slower at SS than at TT, and
  at TT than at FF, in both modes.
- In each mode, at every corner, the worst setup and hold slack of each
  interface from the view and the mode SDC's budgets lies within 2 ps of
  flat timing of the same session without derates, and is not negative.
  Output hold is compared one way only, since the view holds the late
  clock-to-output. On run full1 every other pair agreed to 0.0 ps.

``make check-views-fails`` runs the same checks on broken copies of the
views and passes only if each is refused: a fast view with the slow
clock-to-output, setup checks lengthened by 25 ps as a driving cell makes
them, a missing pin, an M7 obstruction in a band, a missed budget, a missing
view, an abstract without a scan input and a netlist with an unknown cell.

Not checked: each port alone, since flat timing is compared by interface,
the abstract's pin shapes and obstructions against the routed shapes, the
GDS against the abstract beyond its extent, and the SPEF beyond being read
by the timing sessions. The views are not timed at a top level with a real
driver and load.

7. Revisions
============

7.1 Base and ECO revision
-------------------------

The slice is delivered in two revisions. The base revision is the routed
flow after the closure stage (``make closure``), and the ECO revision is a
script on the base revision's routed database that raises the hold
uncertainty and tightens the transition limit on data nets (``make
closure-eco``). Both use the same RTL, macros, pins and clocks. Their
differences are listed below.

======================== ================================ ==========================================
Item                     Base revision                    ECO revision
======================== ================================ ==========================================
Database                 ``closure/6_final.odb``          ``eco/6_final.odb``
SDC                      ``flow/ucm_slice.sdc``           ``flow/ucm_slice_eco.sdc``
Hold uncertainty         5 ps, 25 ps between the clocks   10 ps, 30 ps between the clocks
Setup uncertainty        35 ps, 55 ps between the clocks  the same
Max transition           120 ps                           90 ps on data nets, 120 ps design-wide
Sign-off configuration   ``signoff/ucm_slice.toml``       ``signoff/ucm_slice_eco.toml``
Cells changed            no limit                         at most 4% of the base's standard cells
                                                          added, resized or moved, none removed
======================== ================================ ==========================================

The databases lie under ``build/flow/results/asap7/ucm_slice/``. The ECO
SDC reads the base SDC and changes only the hold uncertainty and the
transition limit, so port budgets, drivers, loads, derates and exceptions
are the same in both revisions. The 90 ps limit is set on data paths, but
with propagated clocks the timer applies it to every pin of the clock tree
as well, and the ECO revision may not change the tree. In run eco3's
sign-off with the ECO SDC, none of the 30 pins over 90 ps at SS is a
pin of the clock tree: the base revision's clock splits keep the tree
under 90 ps.

The ECO revision's sign-off compares its final layout with the base
revision's. Its logic may differ only by sizes, buffers, inverter pairs,
cloned gates and swaps of like pins, and registers keep their names. Pins
(shapes and order along each edge), the die and core outline and the clock
tree (its cells, their places and its sinks) must be unchanged. The
netlist is also proved equivalent to the base's synthesized netlist and
compared with the RTL. The power grid is frozen by the stage, which only
rewires signal nets, but the sign-off has no comparison for supply wires
alone. It checks the ECO revision's grid and static IR drop afresh.

The count of changed cells leaves out taps, fill and decap cells, since
the stage removes the fill and decap cells before its repair and places
them again afterwards, and taps are not touched. The base count is that
of the base revision's routed standard cells: 85,009 in run closure7, so
the ECO may change up to 3,400 (run eco3 changed 1,782). Run full1, before
the closure stage, had 90,832.

For integration, the abstract's pins, outline and M7 feedthrough bands,
the clocks, the resets and the port budgets are the same in both
revisions. The Liberty views, netlist, SPEF and GDS change, and so can
the abstract's obstructions, so each revision must be integrated with its
own views.

7.2 Views of each revision
--------------------------

Each revision's views are written by ``make views`` from its own final
database, GDS and SDC, into ``build/views/base`` and ``build/views/eco``,
and read back by ``make check-views`` with the same ``REVISION``.
``make views-revisions`` builds and checks both. The base revision's views
come from the closure stage's variant ``closure``, the ECO revision's from
the variant ``eco`` with the ECO SDC.

.. code-block:: text

   make views REVISION=base
   make check-views REVISION=base
   make views REVISION=eco
   make check-views REVISION=eco

The base revision's views were written from run closure7's final round
(the fourth, with capture delays), and ``make check-views`` passed on them
(205 checks of the views and flat timing, and both read-back sessions). Their clock insertion from the ports, earliest
to latest, is listed below in ps, beside run closure6's. The port timing
tables of section 6 are those of run full1.

====== ================= ================= =================
Corner ``clk``           ``lite_clk``      ``clk``, closure6
====== ================= ================= =================
SS     272.2 to 381.4    314.0 to 361.8    274.9 to 383.4
TT     212.0 to 298.8    239.4 to 276.8    214.1 to 300.2
FF     177.1 to 250.9    197.5 to 229.4    178.9 to 252.0
====== ================= ================= =================

The ECO revision's views were written from run eco3 with the ECO SDC, and
``make check-views REVISION=eco`` passed on them in the same way (205
checks and both read-back sessions; 86,700 instances in the netlist).
Their clock insertion, earliest to latest in ps, is listed below; the
ECO leaves the tree as it is, and its figures differ from the base's by
the extraction of the nets around the tree.

====== ================= =================
Corner ``clk``           ``lite_clk``
====== ================= =================
SS     274.4 to 384.2    314.0 to 361.4
TT     213.8 to 300.9    239.4 to 276.4
FF     178.7 to 252.6    197.6 to 229.0
====== ================= =================

7.3 Known misses
----------------

The base revision is signed off: run closure7's final database gave
SIGNOFF PASS. The ECO revision (run eco3) is not: it misses setup at SS and the 90 ps limit on some data nets, both open, and its full sign-off had not finished when these figures were committed: 24 checks had passed (among them frozen, lvs, equiv, rtl, routing, gatesim, clocks, ir and power), slack and electrical were open under their pending rows, and drc and mutants were still running. The
misses known at hand-off are listed below with the run that measured
them.

=============================== ============================================ ================
Miss                            Figure                                       Run
=============================== ============================================ ================
ECO setup at SS (func)          -35.0 ps at 5 endpoints, from                eco3
                                ``u_end.end_context[0]`` to
                                ``end_continue``
ECO max transition (90 ps)      30 pins of 9 data nets over 90 ps at SS,     eco3
                                worst 121.8 ps at ``place46167/A``
clock skew at SS                103.0 ps against 40 ps (ECO 103.6 ps)        closure7, eco3
clock insertion at SS           latest 431.7 ps against about 300 ps (ECO    closure7, eco3
                                434.7 ps)
skew between the clock ports    ``lite_clk`` -36.4 to +4.7 ps from ``clk``,  full1, views
                                against 20 ps both ways (section 6.5), not
                                computed again from the new views
=============================== ============================================ ================

Hold passes at every corner in both revisions (+4.3 ps at FF in the base
with 5 ps of uncertainty; the ECO revision with 10 ps). Port registers
lie within 31.9 ps (base) and 32.8 ps (ECO) of the ``clk`` mean, against
53.3 ps allowed. The ECO candidate count of design review R9 is 188
against 1,000 (run closure7).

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
for them. In the views of the base revision (run closure7) the mean arrival
at the ``clk`` flip-flops is 314.9 ps at SS and at the ``lite_clk``
flip-flops 331.8 ps, from the ports without a driving cell, and the ECO
revision keeps the tree (section 6.3).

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

The clock insertion in the views of both revisions is listed below: the
earliest and latest arrival from each clock port, from the clock tree
arcs, and the mean arrival at the registers from flat timing. All are
without a driving cell on the clock ports. The base revision's views come
from run closure7 and the ECO revision's from run eco5, whose tree is the
base's, so the two differ only by the extraction of the nets around the
tree.

====== ======== =============== =========== =============== ===========
Corner Revision ``clk`` (ps)    ``clk``     ``lite_clk``    ``lite_clk``
                earliest/latest mean        earliest/latest mean
====== ======== =============== =========== =============== ===========
SS     base     272.2 / 381.4   314.9       314.0 / 361.8   331.8
       ECO      271.7 / 381.6   315.4       314.0 / 361.8   331.9
TT     base     212.0 / 298.8   246.7       239.4 / 276.8   252.7
       ECO      211.6 / 298.8   247.1       239.4 / 276.7   252.7
FF     base     177.1 / 250.9   207.0       197.5 / 229.4   208.2
       ECO      176.9 / 250.8   207.3       197.5 / 229.4   208.2
====== ======== =============== =========== =============== ===========

6.4 Port timing
---------------

The arcs of the base revision's func-mode views are listed below, the
largest of each interface in ps: setup and hold checks at the inputs, and
clock-to-output with 10 fF on the output. The ECO revision's arcs are
within 1 ps of these, apart from the setup check at the result
``tready`` input, which is 188.9, 99.9 and 51.1 ps at SS, TT and FF.

======================= ================ ================ ================
Interface               SS               TT               FF
======================= ================ ================ ================
request inputs          -107.9 / 213.4   -109.1 / 184.6   -106.1 / 165.4
result ``tready``       174.6 / 184.9    87.2 / 163.5     41.2 / 153.9
AXI4-Lite inputs        292.2 / 274.4    183.8 / 207.9    125.0 / 172.9
scan inputs             -144.1 / 241.6   -120.4 / 193.1   -100.3 / 165.5
request ``tready``      512.9            384.8            310.2
result outputs          502.4            380.7            310.8
AXI4-Lite outputs       507.5            372.4            295.9
scan outputs            777.4            577.8            464.9
======================= ================ ================ ================

Against the port budgets of section 2 and the SDC's drivers and loads at
each corner, these arcs leave the slack listed below (setup / hold, in ps,
without derates). Output hold is taken from flat timing, since the views
hold the late clock-to-output only. Every budget is met at every corner in
both revisions. The ECO revision's hold slack is about 5 ps less than the
base's throughout, since its SDC adds 5 ps of hold uncertainty.

======================= ======== ================ ================ ================
Interface               Revision SS               TT               FF
======================= ======== ================ ================ ================
request inputs          base     387.9 / 89.0     458.6 / 51.2     496.6 / 32.0
                        ECO      388.4 / 84.0     459.3 / 46.6     497.1 / 27.1
result ``tready``       base     105.4 / 117.5    262.4 / 72.3     349.4 / 43.5
                        ECO      90.8 / 113.2     249.8 / 68.2     339.4 / 39.2
AXI4-Lite inputs        base     399.5 / 47.1     588.1 / 35.4     691.9 / 26.7
                        ECO      399.3 / 42.1     587.9 / 30.5     691.8 / 21.7
scan inputs             base     427.4 / 60.9     473.3 / 44.4     494.2 / 34.1
                        ECO      427.4 / 56.0     473.9 / 39.9     494.6 / 29.1
request ``tready``      base     310.4 / 200.5    369.0 / 139.0    402.6 / 102.8
                        ECO      309.9 / 195.5    368.3 / 133.6    402.1 / 97.6
result outputs          base     320.9 / 156.2    373.0 / 111.6    402.0 / 85.4
                        ECO      321.1 / 150.5    372.9 / 105.6    402.0 / 79.7
AXI4-Lite outputs       base     857.5 / 134.8    912.5 / 91.5     943.9 / 66.7
                        ECO      857.5 / 129.8    912.6 / 86.4     943.9 / 61.6
scan outputs            base     149.3 / 296.7    279.3 / 213.1    351.2 / 164.0
                        ECO      149.9 / 290.3    279.4 / 206.5    351.5 / 157.9
======================= ======== ================ ================ ================

6.5 Skew between the clock ports
--------------------------------

Paths between ``clk`` and ``lite_clk`` are timed inside the slice with 20 ps
of boundary skew added to their uncertainty both ways (section 2), and the
views do not contain them. ``lite_clk`` may arrive at its port later than
``clk`` by up to 20 ps plus the smaller of the ``clk`` to ``lite_clk`` hold
slack and the ``lite_clk`` to ``clk`` setup slack, and earlier by up to 20 ps
plus the smaller of the other two. The worst slack of these paths in each
revision's views (flat, with derates, without driving cells) and the skew
that follows are listed below. ``make check-views`` fails when either side
allows less than 20 ps.

====== ======== ================== ================== ===========================
Corner Revision ``clk`` to         ``lite_clk`` to    ``lite_clk`` relative to
                ``lite_clk`` (ps)  ``clk`` (ps)       ``clk`` (ps)
                setup / hold       setup / hold
====== ======== ================== ================== ===========================
SS     base     478.8 / 64.4       90.5 / 102.5       -122.5 to +84.4
       ECO      480.4 / 59.6       90.6 / 97.4        -117.4 to +79.6
TT     base     631.1 / 29.8       349.6 / 47.3       -67.3 to +49.8
       ECO      632.0 / 24.9       349.7 / 42.1       -62.1 to +44.9
FF     base     718.5 / 8.3        498.8 / 15.6       -35.6 to +28.3
       ECO      719.1 / 3.5        498.9 / 10.4       -30.4 to +23.5
====== ======== ================== ================== ===========================

The chip must therefore bring ``lite_clk`` to the slice between 30.4 ps
before and 23.5 ps after ``clk`` for the ECO revision, and between 35.6 ps
before and 28.3 ps after for the base, which covers the 20 ps both ways of
section 2. Both sides are set at FF: the late side by the hold check from
``clk`` into ``u_update_unit.u_registers.read_high[12]``, and the early side
by the hold check from ``lite_clk`` into ``u_update_unit.u_command.result_index[4]``.
The views of run full1, before the closure stage, allowed only 4.7 ps on
the late side.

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
- At every corner the crossings between the two clocks leave at least
  20 ps of skew between the clock ports both ways (section 6.5).

``make check-views-fails`` runs the same checks on broken copies of the
views and passes only if each is refused: a fast view with the slow
clock-to-output, setup checks lengthened by 25 ps as a driving cell makes
them, a missing pin, an M7 obstruction in a band, a missed budget, a
crossing hold slack that leaves less than 20 ps of port skew, a missing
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
as well, and the ECO revision may not change the tree. In run eco5's
sign-off with the ECO SDC no pin is over 90 ps at any corner, the clock
tree's included (worst 86.9 ps at SS): the base revision's clock splits
keep the tree under 90 ps.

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
the ECO may change up to 3,400 (run eco5's five rounds changed 562,
counting a cell changed in two rounds in each). Run full1, before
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
(the fourth, with capture delays) and the ECO revision's from run eco5's
fifth round with the ECO SDC. ``make check-views`` passed on both (208
checks of the views and flat timing each, and both read-back sessions;
85,572 instances in the ECO revision's netlist). Section 6 gives their
clock insertion, port timing and the skew allowed between the clock ports.

7.3 Known misses
----------------

Both revisions are signed off and released: run closure7's final database
(base) and run eco5's fifth round (ECO) each gave SIGNOFF PASS, with
``--record`` and with ``--release``. The misses known at
hand-off are those of the project's own clock targets against the plan,
listed below with the runs that measured them.

=============================== ============================================ ================
Miss                            Figure                                       Run
=============================== ============================================ ================
clock skew at SS                103.0 ps against 40 ps (ECO 103.7 ps)        closure7, eco5
clock insertion at SS           latest 431.7 ps against about 300 ps (ECO    closure7, eco5
                                431.8 ps)
=============================== ============================================ ================

Hold passes at every corner in both revisions (+4.3 ps at FF in the base
with 5 ps of uncertainty; +0.7 ps in the ECO revision with 10 ps). Setup
at SS is met by 8.3 ps in the base and 2.3 ps in the ECO revision, both
on the end unit's paths. Port registers lie within 31.9 ps (base) and
32.8 ps (ECO) of the ``clk`` mean, against 53.3 ps allowed. The ECO
candidate count of design review R9 is 188 against 1,000 (run closure7).

The hand-off views above are those of the released databases, which one
``make signoff`` from a clean checkout does not rebuild: the committed
flow's placement differs from run full2's (run clean1). Run clean1's base
revision, rebuilt from a clean checkout, gave SIGNOFF PASS with
``--record`` and ``--release``, and its views were built and passed ``make
check-views``; its ECO revision missed hold at FF by 4.2 ps on one SRAM
write-data pin and is not signed off. Views for hand-off from a clean
rebuild of both revisions wait for a clean run with the ECO's hold fix.

The RTL has changed once since the released databases, for the closure
runs' reports: the context groups track which of their contexts the end
unit's offer register and the refill request register hold (specification,
section 7.1). The ports' behavior and timing budgets are unchanged, so the
notes above hold for both, but the released views are of the RTL before
the change, and views of the changed RTL wait for its clean run. The die
stays at 357.210 x 224.640 um with the change: its first clean run (run
clean3) had drawn a die 0.972 um wider from the larger netlist, which the
floorplan no longer does, so the pins, bands and feed points above hold.

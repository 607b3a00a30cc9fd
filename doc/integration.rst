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

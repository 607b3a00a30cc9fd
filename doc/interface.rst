===============================================================================
Huntly-UCM matcher slice interface specification
===============================================================================

1. Ports
========

The ports of ``ucm_slice`` are listed below. Every port is sampled or driven
on the rising edge of its clock.

========================== ===== ===== ========== ==========================================
Port                       Dir   Width Clock      Function
========================== ===== ===== ========== ==========================================
``clk``                    in    1                core clock, 937.5 MHz
``lite_clk``               in    1                AXI4-Lite clock, half the core rate
``rst_n``                  in    1     async      core reset, active low
``lite_rst_n``             in    1     async      AXI4-Lite reset, active low
``s_axis_req_tvalid``      in    1     ``clk``    request beat valid
``s_axis_req_tready``      out   1     ``clk``    request beat accepted
``s_axis_req_tdata``       in    256   ``clk``    request bytes, byte 0 in bits 7:0
``s_axis_req_tkeep``       in    32    ``clk``    valid bytes of the beat
``s_axis_req_tlast``       in    1     ``clk``    last beat of the request
``s_axis_req_tuser``       in    16    ``clk``    flow ID
``m_axis_res_tvalid``      out   1     ``clk``    result beat valid
``m_axis_res_tready``      in    1     ``clk``    result beat accepted
``m_axis_res_tdata``       out   64    ``clk``    result beat
``s_axil_awvalid``         in    1     lite_clk   write address valid
``s_axil_awready``         out   1     lite_clk   write address accepted
``s_axil_awaddr``          in    12    lite_clk   write byte address
``s_axil_wvalid``          in    1     lite_clk   write data valid
``s_axil_wready``          out   1     lite_clk   write data accepted
``s_axil_wdata``           in    32    lite_clk   write data
``s_axil_wstrb``           in    4     lite_clk   write byte strobes
``s_axil_bvalid``          out   1     lite_clk   write response valid
``s_axil_bready``          in    1     lite_clk   write response accepted
``s_axil_bresp``           out   2     lite_clk   write response
``s_axil_arvalid``         in    1     lite_clk   read address valid
``s_axil_arready``         out   1     lite_clk   read address accepted
``s_axil_araddr``          in    12    lite_clk   read byte address
``s_axil_rvalid``          out   1     lite_clk   read data valid
``s_axil_rready``          in    1     lite_clk   read data accepted
``s_axil_rdata``           out   32    lite_clk   read data
``s_axil_rresp``           out   2     lite_clk   read response
``scan_en``                in    1                scan shift enable
``scan_in``                in    8                scan chain inputs
``scan_out``               out   8                scan chain outputs
========================== ===== ===== ========== ==========================================

The AXI4-Lite protection inputs are not provided, since the slice gives every
access the same treatment.

2. Request stream
=================

A request is one AXI4-Stream packet of one or more 32-byte beats, ended by
``tlast``. Byte ``b`` of a beat is ``tdata[8b+7:8b]``, and the request's bytes
are taken in order of beat, then byte. ``tkeep`` must be all ones on every
beat but the last, where it must be a contiguous run of ones from bit 0 with
at least one bit set. ``tuser`` carries the flow ID and is read on the first
beat only.

The slice accepts a beat when ``tvalid`` and ``tready`` are both high.
Accepted beats pass a two-beat input buffer, and a request takes its key slot
when its first beat leaves that buffer. ``tready`` is low while the core is in
reset, and falls when the buffer cannot take another beat because no key slot
is free, the key stores are busy or the walk-setup queue is full. A beat
accepted in the first cycle of a core reset is dropped. After a core reset the
next beat taken starts a new request, whose flow ID is that beat's ``tuser``.
A request may be of any length. Bytes past the key's 128 bytes are accepted
and discarded. The key is built as the specification describes in section 2.1.

3. Result stream
================

Every request gives exactly one result beat, a single 64-bit transfer. A
request's result leaves only after its last beat has been taken. The beat's
fields are listed below.

======= ================ ==========================================================
Bits    Field            Meaning
======= ================ ==========================================================
15:0    flow_id          the request's ``tuser``
16      match            1: a rule matched; category and action are the deepest
                         match's
17      continue         1: the walk left the on-chip trie; ``pointer`` and
                         ``depth`` are valid
18      truncated        1: the key was cut to 128 bytes
19      reserved         0
31:20   category         deepest match's category, 0 without a match
35:32   action           deepest match's action, 0 without a match
43:36   depth            key nibbles consumed when the walk left the chip, else 0
63:44   pointer          DRAM node index to continue from, else 0
======= ================ ==========================================================

Results of one flow ID leave in the order of their requests. Results of
different flow IDs leave in the order that their walks end, so a later
request of another flow may overtake an earlier one. ``tvalid``, once high,
stays high with the beat unchanged until ``tready`` is high.

4. AXI4-Lite slave
==================

4.1 Transfers
-------------

The slave accepts one write at a time. It raises ``AWREADY`` and ``WREADY``
together once both ``AWVALID`` and ``WVALID`` are high, and answers on the B
channel. It accepts one read at a time and answers on the R channel. Reads
never wait on the core. When a write and a read are presented in the same
cycle they are both accepted, and the read returns the register value from
before the write. Every byte of a register address must be written with
``WSTRB`` all ones, except the staging words, which take byte strobes.

Responses are OKAY (``00``), SLVERR (``10``) for a command that did not commit
or a ``COMMAND`` or ``DRAIN`` write without all four strobes, and DECERR
(``11``) for an address outside the map. A write to a read-only register
changes nothing and answers OKAY, and a read of ``COMMAND`` returns 0. Address
bits 1:0 are ignored. A ``COMMAND`` or ``DRAIN`` write without all four
strobes starts no command, captures no request and leaves ``STATUS``
unchanged.

A walk that reads a node-bank word, start-node entry or result entry that has
not been written since power-up gives undefined result fields, but every
request still gives exactly one result beat.

4.2 Registers
-------------

The register map is listed below. Offsets are byte addresses.

======== ============= ====== ========= =====================================================
Offset   Name          Access Reset     Function
======== ============= ====== ========= =====================================================
0x000    ``ID``        RO     see below bits 31:8 0x55434D, bits 7:0 ``WALK_PIPES``
0x004    ``STATUS``    RO     0         bit 0 command pending (from the W handshake
                                        until its B response is taken), bit 1 last
                                        command answered SLVERR. Only ``COMMAND``
                                        writes to targets 0 to 2 with all four
                                        strobes are commands for these bits.
0x008    ``COMMAND``   WO     none      starts a bank or table access, section 4.3
0x00C    ``DRAIN``     RW     0         write: capture active requests; read: bit 0
                                        busy
0x010    ``READ_LO``   RO     0         readback data bits 31:0
0x014    ``READ_HI``   RO     0         readback data bits 63:32
0x020 to ``STAGE0`` to RW     none      staging buffer, word ``i`` holds bits
0x03C    ``STAGE7``                     ``32i+31:32i`` of a bank word
======== ============= ====== ========= =====================================================

The staging buffer has no reset. The staging words keep their values across
commands and AXI4-Lite resets, so software writes a word that a command uses
once after power-up and again only to change it.

4.3 Commands
------------

A write to ``COMMAND`` starts one access. Its fields are listed below.

======= ========= ====================================================================
Bits    Field     Meaning
======= ========= ====================================================================
7:0     row       bank row, or table index
10:8    bank      node bank, for target 0
12:11   slot      node slot for a node readback
14:13   target    0 node bank, 1 start-node table, 2 result table, 3 reserved
16      read      0 write, 1 readback
======= ========= ====================================================================

A node-bank write stores all eight staging words as one 256-bit bank word. A
table write stores ``STAGE0``. A node readback returns the addressed 64-bit
node in ``READ_HI`` and ``READ_LO``, and a table readback returns the entry in
``READ_LO`` with ``READ_HI`` zero. Target 3 answers DECERR and changes
nothing.

The B response to a ``COMMAND`` write waits for the access. Its commit point
is the write edge of the bank or table, or the capture of readback data. The
response is OKAY when the access has committed within 16 ``lite_clk`` cycles
of the W handshake and SLVERR otherwise, so an SLVERR always means that the
word is unchanged. While a command is pending the slave accepts no other
write, and reads proceed.

4.4 Drain register
------------------

A write to ``DRAIN`` captures every request that holds a key slot and whose
result-table read has not completed, including requests still being received
and walks still in setup. ``DRAIN`` reads busy until each captured request has
completed its result-table read. A request whose first beat is still in the
input buffer holds no slot and has read nothing yet, so it walks the trie as
written before the ``DRAIN`` write and needs no capture. Requests that take a
slot after the write are not captured, and a result that has already reached
the output queue has completed its table read. Software reuses freed nodes and
result entries only after ``DRAIN`` reads idle. A request whose result waits
for room in the output queue keeps ``DRAIN`` busy. A beat already in the
output queue does not.

5. Shared resources
===================

The cases below are where two requests can meet on one address or resource,
with the outcome of each.

================================= ==============================================================
Case                              Outcome
================================= ==============================================================
two requests of one flow          results in request order
requests of different flows       results in completion order; the order is free
update and walk on one bank       the update's cycle is reserved ahead; a walk reads the whole
                                  old or the whole new word, never a mix
update and walk on one node       as above; which one the walk sees depends on timing, so
                                  software writes children before their parent
key store, refill against setup   refill first, then walk setup, then key builder
and key builder
table write against a walk's      the command's cycle takes priority; the lookup sees the whole
table lookup                      old or the whole new entry
AXI4-Lite write and read together both accepted; the read returns the value from before the write
command whose core side is in     no bank write takes place, or it takes place whole; the
reset                             response is OKAY if it did and SLVERR if it did not
``COMMAND`` write during a        not accepted until the pending command's response is taken
pending command
================================= ==============================================================

6. Reset behaviour at the ports
===============================

Each reset passes a two-stage synchronizer, so a domain enters reset on the
third or fourth rising edge of its clock after its reset input falls, and
leaves it on the third or fourth rising edge after the input rises. Transfers
in the cycles before the domain enters reset are made as usual. The request
port is ready again in the first cycle after the core leaves reset, and the
AXI4-Lite port by the fourth ``lite_clk`` edge after ``lite_rst_n`` rises.
Port behaviour in each case is listed below.

=================== ================================ ==================================
Condition           Request and result ports         AXI4-Lite port
=================== ================================ ==================================
core in reset       ``tready`` low, ``tvalid`` low   every READY low; a pending command
                                                     ends OKAY or SLVERR
AXI4-Lite in reset  normal                           every READY and VALID low
both in reset       ``tready`` low, ``tvalid`` low   every READY and VALID low
=================== ================================ ==================================

The first transfer after a reset ends may be presented in the first cycle in
which the port's READY is high.

7. Software rules
=================

A trie update follows these rules.

1. Write a new child array into free nodes, then the parent node that points
   to it.
2. Write ``DRAIN`` and poll it until it reads idle.
3. Only then reuse the old child array's nodes and its result entries.

A node-bank word holds four nodes, so a write replaces all four. Software
keeps an image of each word and rewrites the other three nodes unchanged.

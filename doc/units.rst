===============================================================================
Huntly-UCM matcher slice unit interfaces
===============================================================================

1. Partition
============

The RTL has three parts that meet at the ports of ``walk_core`` and
``key_path``. The walk core holds the walk scheduler, the walk pipes, the bank
crossbar and the node banks. The key path holds the key builder, the key
stores, window refill and walk setup with the start-node table. The rest of
the slice (slot table, result unit, update unit, reset synchronizers) sits
around them in ``ucm_slice``. Every module has the synchronized core reset ``reset`` (active
high, synchronous) or the AXI4-Lite domain's ``lite_reset``, and ``scan_en``
for its clock gates.

The modules and their files are listed below, one module per file in
``rtl/``.

======================= ==================================================
Module                  Function
======================= ==================================================
``ucm_pkg``             sizes and widths
``ucm_slice``           top level
``reset_sync``          two-stage reset synchronizer
``clock_gate``          ``ICGx1_ASAP7_75t_L`` wrapper
``sram_node_bank``      ``fakeram7_256x256`` wrapper
``sram_key_store``      ``fakeram_256x128`` wrapper
``sram_table``          ``fakeram7_256x32`` wrapper
``walk_core``           scheduler, pipes, crossbar and banks
``key_path``            key builder, key stores, refill and walk setup
``key_builder``         request framing and key writes
``key_store``           the two key stores and their port arbitration
``walk_setup``          slot queue, start-node lookup, first window
``slot_table``          slot allocation, flow order, drain capture
``result_unit``         result table read, output queue
``update_unit``         AXI4-Lite slave, registers, commands
======================= ==================================================

Units inside the two halves may add modules of their own.

2. Walk core ports
==================

2.1 Walk start
--------------

Walk setup hands each walk to the core with a valid and ready handshake. The
core takes a free context for it when ``start_ready`` is high.

====================== ===== ===== ============================================
Signal                 Dir   Width Meaning
====================== ===== ===== ============================================
``start_valid``        in    1     a walk is offered
``start_ready``        out   1     a free context takes it in this cycle
``start_slot``         in    6     key slot
``start_node``         in    13    start node, when neither flag below is set
``start_immediate``    in    1     the walk ends at once, with no step
``start_continue``     in    1     with ``start_immediate``: continuation at
                                   depth 2 to ``start_pointer``
``start_pointer``      in    20    continuation pointer of an off-chip start
``start_window``       in    32    key bytes 1 to 4, byte 1 in bits 7:0
``start_length``       in    8     key length in bytes, 1 to 128
``start_pred_valid``   in    1     the result must wait for slot
                                   ``start_pred_slot``
``start_pred_slot``    in    6     the youngest earlier request of the flow
====================== ===== ===== ============================================

A key of one byte, an invalid start entry or an off-chip start entry is
offered with ``start_immediate`` set. Walk setup guarantees that
``start_pred_valid`` is 0 when the predecessor's walk end is accepted in the
same cycle.

2.2 Window refill
-----------------

The core sends at most one refill request a cycle. The key store side accepts
it with ``refill_ready`` and returns the 4 bytes exactly
``REFILL_LATENCY`` cycles after the handshake, in request order.

========================= ===== ===== ==========================================
Signal                    Dir   Width Meaning
========================= ===== ===== ==========================================
``refill_valid``          out   1     request
``refill_ready``          in    1     accepted
``refill_context``        out   6     context that waits
``refill_slot``           out   6     key slot
``refill_byte``           out   7     key byte index of the window's first byte
``refill_data_valid``     in    1     bytes returned
``refill_data_context``   in    6     context that they belong to
``refill_data``           in    32    key bytes, the first in bits 7:0
========================= ===== ===== ==========================================

Bytes past the key's end are returned as they lie in the slot, and the core
ignores them. The key byte index counts from the key's first byte, so the key
store adds the key's start offset.

2.3 Walk end
------------

An ended walk is offered to the result unit. The context is freed in the
cycle after ``end_ready``, once no refill is outstanding. A context whose
predecessor has not yet ended is not offered. When a walk end is accepted,
every context that waits for that slot stops waiting.

The walk core holds the offered walk end and the refill request each in one
register. Each context group keeps a flag per context that is set while
that context's request is in one of them, so the groups never decode which
context a register holds, and no path runs from either register through
the groups' request selection back to it.

====================== ===== ===== ============================================
Signal                 Dir   Width Meaning
====================== ===== ===== ============================================
``end_valid``          out   1     an ended walk is offered
``end_ready``          in    1     the result unit takes it
``end_slot``           out   6     key slot
``end_match``          out   1     a rule matched
``end_result_index``   out   8     deepest match's result-table index
``end_continue``       out   1     the walk left the chip
``end_depth``          out   8     nibbles consumed, with ``end_continue``
``end_pointer``        out   20    continuation pointer, with ``end_continue``
====================== ===== ===== ============================================

2.4 Updates
-----------

The update unit sends one node-bank access at a time. The core reserves the
bank, performs the access and reports the commit.

====================== ===== ===== ============================================
Signal                 Dir   Width Meaning
====================== ===== ===== ============================================
``update_valid``       in    1     access offered
``update_ready``       out   1     accepted
``update_write``       in    1     1 write, 0 readback
``update_bank``        in    3     bank
``update_row``         in    8     row
``update_slot``        in    2     node slot of a readback
``update_data``        in    256   bank word of a write
``update_commit``      out   1     high for one cycle: the write edge closes
                                   this cycle, or the readback data is valid
``update_read_data``   out   64    readback node, valid with ``update_commit``
====================== ===== ===== ============================================

An access is committed at most 8 core cycles after its handshake. A core
reset between the handshake and the commit cancels the access or lets it
complete whole.

3. Key path ports
=================

3.1 Request stream and slot allocation
--------------------------------------

``key_path`` takes the request stream ports of the slice unchanged. A request
takes a key slot when its first beat is accepted. The slot table offers the
next free slot from registers, and the key path accepts a first beat only
while ``slot_alloc_ready`` is high, which makes the handshake.

======================== ===== ===== ==========================================
Signal                   Dir   Width Meaning
======================== ===== ===== ==========================================
``slot_alloc_valid``     out   1     a first beat is accepted in this cycle
``slot_alloc_ready``     in    1     a slot is free
``slot_alloc_slot``      in    6     the slot that the request takes
``slot_alloc_flow``      out   16    the request's flow ID
``key_done_valid``       out   1     the slot's key is complete
``key_done_slot``        out   6     slot
``key_done_truncated``   out   1     the key was cut to 128 bytes
======================== ===== ===== ==========================================

3.2 Predecessor query
---------------------

Walk setup reads the predecessor of the slot that it offers to the walk core
in the same cycle, and passes the answer on as ``start_pred_valid`` and
``start_pred_slot``.

======================== ===== ===== ==========================================
Signal                   Dir   Width Meaning
======================== ===== ===== ==========================================
``pred_query_slot``      out   6     the slot offered on ``start_slot``
``pred_query_valid``     in    1     its predecessor has not yet ended
``pred_query_pred``      in    6     the predecessor's slot
======================== ===== ===== ==========================================

The answer leaves out a predecessor whose walk end is accepted in the same
cycle. The slot table records the predecessor in the cycle after allocation,
so walk setup queries a slot no earlier than two cycles after it was
allocated.

3.3 Start-node table access
---------------------------

The update unit reaches the start-node table through the key path. One access
is in flight at a time, and it commits within 8 core cycles.

======================== ===== ===== ==========================================
Signal                   Dir   Width Meaning
======================== ===== ===== ==========================================
``table_valid``          in    1     access offered
``table_ready``          out   1     accepted
``table_write``          in    1     1 write, 0 readback
``table_index``          in    8     entry
``table_data``           in    32    entry to write
``table_commit``         out   1     high for one cycle: the write edge closes
                                     this cycle, or the read data is valid
``table_read_data``      out   32    entry read, valid with ``table_commit``
======================== ===== ===== ==========================================

The key path also carries the walk start and window refill ports of
section 2 with the same names, towards the walk core.

4. Slot table
=============

The slot table holds, for each of the 64 slots, a busy flag, the flow ID, the
truncated flag, whether the slot is the youngest live request of its flow, and
its predecessor. A slot is busy from its allocation until its result-table
read has completed. At allocation the slot table finds the youngest busy slot
of the same flow whose walk end has not been accepted, and records it as the
predecessor. When a walk end is accepted, every slot whose predecessor it was
loses its predecessor. The result unit reads the flow ID and truncated flag of
the slot it formats. A write to ``DRAIN`` copies the busy flags, and each
copied flag clears when its slot's result-table read completes.

Unit boundaries
===============

The block is built from two large groups and a set of control units, all
instantiated by ``sikkim_ddp``. This chapter fixes the signals between them so
that each group can be written and tested on its own.

.. list-table::
   :header-rows: 1

   * - group
     - module
     - units
   * - ingress
     - ``ddp_ingress``
     - ``ddp_rx_in``, ``ddp_parser``, ``ddp_crc32c``, ``ddp_resync``,
       ``ddp_sram_ctx``
   * - placement
     - ``ddp_placement``
     - ``ddp_cmd_lookup``, ``ddp_sge_walker``, ``ddp_writer``, ``ddp_tracker``,
       ``ddp_sram_cmd``, ``ddp_sram_sge``
   * - control
     - ``sikkim_ddp``
     - ``ddp_cmd_port``, ``ddp_regs``, ``ddp_ring_stop``, ``ddp_reset_sync``,
       ``ddp_sync``, ``ddp_clock_gate``

Conventions
-----------

Every core unit takes ``clk``, ``rst_n`` and ``scan_en``. ``rst_n`` inside the
block is the output of ``ddp_reset_sync``: it is used synchronously
(``if (!rst_n)`` inside ``always_ff @(posedge clk)``), only on control state.
Data registers have no reset. Register banks with a shared enable are clocked
through ``ddp_clock_gate`` with ``scan_en`` on its test enable. Pulses are
high for one cycle. ``init_done`` is low from reset until the command table
has been written empty; every unit keeps its ready outputs low while it is
low.

Ingress to placement
--------------------

Ingress pushes one descriptor for each pass over a beat. A pass carries at
most one PDU's data and at most one new C2HData header. A beat that holds the
end of one PDU's data and the start of the next PDU's data is pushed as two
passes. Beats that carry nothing for placement (headers of skipped PDUs,
digests, queues out of sync or disabled) push no descriptor.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ig_valid``
     - 1
     - a descriptor is pushed in this cycle; there is no ready
   * - ``ig_queue``
     - 5
     - queue
   * - ``ig_data``
     - 256
     - the beat as received
   * - ``ig_lane``
     - 5
     - first data byte of the pass in ``ig_data``
   * - ``ig_count``
     - 6
     - data bytes in the pass, 0 to 32, with ``ig_lane + ig_count`` at most 32
   * - ``ig_hdr``
     - 1
     - a C2HData header was accepted in this pass; the pass's data belongs to
       the new PDU
   * - ``ig_cid``, ``ig_datao``, ``ig_datal``
     - 16, 32, 24
     - fields of the new header, valid with ``ig_hdr``
   * - ``ig_pdu_end``
     - 1
     - the pass holds the PDU's last data byte
   * - ``ig_abort``
     - 1
     - the queue lost position; its PDU in progress is abandoned (no data)
   * - ``ig_credit``
     - 1
     - the last pass of its beat; placement returns its credit from T, a cycle after it pops it
   * - ``ig_ahead_valid``, ``ig_ahead_queue``
     - 6, 30
     - beats accepted but not yet pushed, one per ingress stage, for burst
       length decisions
   * - ``be_credit``
     - 1
     - from placement: one credit returned
   * - ``be_backlog``
     - 1
     - from placement: the work out on credit has reached its target, a
       descriptor waits in the FIFO or a credit is held

After reset ``ddp_rx_in`` hands out 8 of its ``CREDITS`` credits and holds
the rest back. It takes one for each accepted beat and each accepted queue
setup, and gets one back on each ``be_credit`` pulse, for each beat that
ingress finishes without a descriptor and for each setup that aborts no PDU. Each ``be_credit`` pulse also releases one held-back credit until
none is left, so that placement's hold on credits limits its backlog from the
first beats on. ``rx_ready`` is high while a credit is left. Placement's
input FIFO holds ``CREDITS`` descriptors plus 8 for second passes. Placement
may hold credits back to keep its own backlog within the latency budget.

Latency budget: a beat accepted at edge 0 whose pass carries ``ig_hdr`` (or the
PDU's first data) has ``ig_valid`` high at edge 5 at the latest. A first pass
that waits for nothing is pushed at edge 4, and the spare edge is meant for a
second pass of the beat or for a wait behind an older header of its queue.
Placement then has ``axi_awvalid`` high for the PDU's first burst at edge 14
at the latest, with up to 3 inline walk steps, when its FIFO is empty.

Ingress to control
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``qs_valid``, ``qs_ready``
     - 1
     - queue setup from ``ddp_cmd_port``
   * - ``qs_queue``, ``qs_seq``
     - 5, 32
     - queue and first header sequence number
   * - ``qs_hdgst``, ``qs_ddgst``, ``qs_enable``
     - 1 each
     - digest settings and enable
   * - ``qs_pending``
     - 1
     - from ``ddp_cmd_port``: a queue setup has taken its place in the stream
       and is not yet offered on ``qs_``, so ``ddp_rx_in`` takes no beat or
       confirmation
   * - ``ev_ig_valid``, ``ev_ig_data``
     - 1, 64
     - DATA_DIGEST_ERROR event in ``cmd_rsp_data`` format
   * - ``cnt_header_error``, ``cnt_data_digest_error``, ``cnt_sequence_gap``,
       ``cnt_resync_request``, ``cnt_confirmation_dropped``,
       ``cnt_beat_dropped``
     - 1 each
     - counter pulses to ``ddp_regs``

Ingress owns the ``rx_`` and ``rsy_`` ports.

Placement to control
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``sg_valid``, ``sg_ready``
     - 1
     - SGE entry write
   * - ``sg_index``
     - 11
     - entry index
   * - ``sg_word``
     - 124
     - ``{address[63:0], length[23:0], start[23:0], link[10:0], last}``
   * - ``cs_valid``, ``cs_ready``
     - 1
     - command setup
   * - ``cs_slot``, ``cs_head``, ``cs_length``, ``cs_generation``
     - 11, 11, 24, 4
     - slot, first entry, length, generation
   * - ``td_valid``, ``td_ready``
     - 1
     - teardown request; accepted once the slot is empty in the table, no
       queue's PDU in progress uses it and its idle-cycle walk is cancelled
   * - ``td_slot``
     - 11
     - slot
   * - ``td_done``
     - 1
     - pulse: no burst of the accepted teardown's slot is left in flight
   * - ``init_done``
     - 1
     - the table has been written empty since the last reset
   * - ``ev_lookup_valid``, ``ev_lookup_data``
     - 1, 64
     - NOT_PLACED event
   * - ``ev_write_valid``, ``ev_write_data``
     - 1, 64
     - WRITE_ERROR event
   * - ``cnt_pdu_placed``, ``cnt_pdu_not_placed``, ``cnt_write_error``
     - 1 each
     - counter pulses
   * - ``cnt_bytes_placed``
     - 6
     - bytes written in this cycle
   * - ``cfg_burst_max``, ``cfg_place_enable``
     - 4, 1
     - from ``ddp_regs``

Placement owns the ``axi_`` ports. A table word is
``{cursor[10:0], length[23:0], generation[3:0]}``; a length of 0 marks an
empty slot.

Inside placement
----------------

``ddp_sge_walker`` holds the input FIFO, the per-queue placement state, the
command table and the SGE pool (through ``ddp_cmd_lookup``, ``ddp_sram_cmd``
and ``ddp_sram_sge``), and hands the writer one piece at a time. A piece is a
run of bytes of one beat that is contiguous in host memory. The piece fields
are valid only while ``pc_valid`` is high, and they can change while it is
low.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pc_valid``, ``pc_ready``
     - 1
     - piece handshake
   * - ``pc_queue``, ``pc_slot``
     - 5, 11
     - queue and command slot
   * - ``pc_generation``
     - 4
     - generation of the piece's command (CID[9:6])
   * - ``pc_addr``
     - 64
     - host address of the piece's first byte
   * - ``pc_data``
     - 256
     - the beat as received
   * - ``pc_lane``, ``pc_count``
     - 5, 6
     - first byte in ``pc_data`` and byte count, 1 to 32
   * - ``pc_first``
     - 1
     - first piece of a PDU
   * - ``pc_stop``
     - 1
     - a burst must end after this piece (SGE entry end or PDU end)
   * - ``pc_more``
     - 1
     - another piece of the same queue, continuing this piece's address, is
       already inside the engine
   * - ``td_check``, ``td_check_slot``
     - 1, 11
     - from the walker: a teardown of this slot is waiting for its bursts
   * - ``td_slot_busy``
     - 1
     - to the walker: a burst of ``td_check_slot`` is still in the writer, its
       AW FIFO or the tracker; it may lag ``td_check`` by up to 3 cycles

The writer ends a burst at a 512-byte boundary, after ``cfg_burst_max + 1``
beats, after ``pc_stop``, on a queue change, on an address that does not
continue the burst, and when ``pc_more`` is low. The walker raises
``cnt_pdu_placed`` and the writer raises ``cnt_bytes_placed`` and the
WRITE_ERROR event. Each tracker entry holds its burst's slot, generation and
address bits 31:0 until the B response, so that the event reports the
command's full CID.

Latency budget inside placement: the walker has the PDU's first piece valid
at most 7 edges after ``ig_valid`` with 3 walk steps (4 with none), and the
writer has ``axi_awvalid`` high at most 2 edges after accepting it.

Control
-------

``ddp_cmd_port`` decodes ``cmd_data``, keeps the running start offset for
SGE writes, sequences teardowns (``td_valid``, then waits for ``td_done``),
and merges events into the 16-entry response queue, with ``cnt_event_dropped``
to ``ddp_regs``. ``ddp_regs`` holds the configuration and counters in the core
domain and answers ring accesses carried by a four-phase request and
acknowledge handshake from ``ddp_ring_stop``. ``ingress`` and ``placement``
receive ``cfg_*`` from it.

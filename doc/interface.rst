Interface
=========

This chapter specifies everything that is seen at the ports and registers of
``sikkim_ddp``. The testbench and the reference model are written from it, so
every rule that a check needs is stated here once. Ports are active high
except ``rst_n`` and ``ring_rst_n``. All valid/ready channels follow the AXI
handshake: a transfer takes place at a rising clock edge at which both valid
and ready are high, and a source never withdraws valid or changes its data
before the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.171875 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low asynchronously, released through a synchronizer
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1
     - stream beat handshake
   * - ``rx_data``
     - in
     - 256
     - stream bytes; byte ``i`` of the beat is ``rx_data[8*i+7:8*i]``
   * - ``rx_queue``
     - in
     - 5
     - queue number of the beat
   * - ``rx_bytes``
     - in
     - 6
     - number of valid bytes, 1 to 32, always bytes 0 upwards
   * - ``rx_seq``
     - in
     - 32
     - TCP sequence number of byte 0
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 64
     - address of the burst's first byte, not a multiple of 32 when the first beat is partial
   * - ``axi_awlen``
     - out
     - 8
     - beats in the burst minus one, 0 to 15
   * - ``axi_awid``
     - out
     - 7
     - write tracker entry of the burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - write data, lane ``i`` carries the byte at host address ``32*k + i`` of
       the word at ``32*k``
   * - ``axi_wstrb``
     - out
     - 32
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``axi_bid``
     - in
     - 7
     - ID of the answered burst
   * - ``axi_bresp``
     - in
     - 2
     - response, OKAY (0) or an error
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command message handshake
   * - ``cmd_data``
     - in
     - 128
     - command message
   * - ``cmd_rsp_valid``, ``cmd_rsp_ready``
     - out, in
     - 1
     - response and event handshake
   * - ``cmd_rsp_data``
     - out
     - 64
     - response or event
   * - ``rsy_req_valid``, ``rsy_req_ready``
     - out, in
     - 1
     - resync request handshake
   * - ``rsy_req_data``
     - out
     - 64
     - resync request
   * - ``rsy_cfm_valid``, ``rsy_cfm_ready``
     - in, out
     - 1
     - resync confirmation handshake
   * - ``rsy_cfm_data``
     - in
     - 40
     - resync confirmation or rejection
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asserted low asynchronously
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words to the next node
   * - ``ring_id``
     - in
     - 4
     - node number, a strap that must be static while ``ring_rst_n`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain inputs and outputs

Every output is driven straight from a flip-flop. The AW and W channels have
no size, burst type, lock, cache or protection signals: every burst is INCR
with 32-byte beats (AWSIZE 5), and chip integration ties the rest.

Stream input
------------

The offload engine delivers each queue's in-order TCP byte stream as beats of
1 to 32 bytes. The beats of different queues may interleave in any order.
Each accepted beat of a queue must start at the sequence number that follows
the previous beat of that queue; a beat that does not is a sequence gap. A
beat of a queue that is not enabled is discarded and counted in
``BEATS_DROPPED``.

``rx_ready`` is driven from the engine's credit counter, and it is also low,
together with ``rsy_cfm_ready``, for a few cycles after a queue setup takes
its place in the stream (see `Command port`_). It can fall in any cycle, and
the engine never accepts a beat that it then loses, except at the edge at
which a core reset is first seen (see `Resets`_).

A header that follows other bytes of its beat costs another pass over the
beat, and a beat can wait for the checks of the headers ahead of it in its
queue, so back-to-back small PDUs are taken below the port's 200 Gb/s. With
one queue, no digests, full beats offered every cycle, SGE entries of 1 MiB,
B responses 1 to 4 cycles after each burst and 64,000 bytes of stream for
each size, the rates are:

.. list-table::
   :header-rows: 1

   * - DATAL
     - beats a cycle
     - Gb/s
   * - 1
     - 0.284
     - 85.2
   * - 4
     - 0.318
     - 95.4
   * - 8
     - 0.746
     - 223.9
   * - 16
     - 0.499
     - 149.9
   * - 40
     - 0.967
     - 290.1
   * - 72
     - 0.808
     - 242.4
   * - 1,000
     - 0.910
     - 273.0
   * - 4,000
     - 0.945
     - 283.7

The port's 200 Gb/s is missed at DATAL 1, 4 and 16.


PDU format
~~~~~~~~~~

The engine follows the NVMe/TCP PDU layout. Every PDU starts with an 8-byte
common header, and multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - C2HData value
   * - 0
     - PDU type
     - ``0x07``
   * - 1
     - FLAGS: bit 0 HDGSTF, bit 1 DDGSTF, bit 2 LAST_PDU, bit 3 SUCCESS
     -
   * - 2
     - HLEN
     - 24
   * - 3
     - PDO
     - 24, or 28 with header digests
   * - 4 to 7
     - PLEN, bytes in the whole PDU
     -
   * - 8 to 9
     - CCCID, the command identifier (CID)
     -
   * - 12 to 15
     - DATAO, offset of the data in the command's buffer
     -
   * - 16 to 19
     - DATAL, bytes of data
     -

The header digest (HDGST) is a CRC32C over the 24 header bytes and follows
them. The data digest (DDGST) is a CRC32C over the DATAL data bytes and
follows them. Both are sent least significant byte first. CRC32C here is the
reflected Castagnoli CRC with initial value and final XOR of ``0xFFFFFFFF``
(the CRC of the ASCII bytes ``123456789`` is ``0xE3069283``). Whether a queue
carries either digest is set by its queue setup, and pad bytes between
header and data (CPDA) are not supported.

A C2HData header is accepted when all of these hold, and otherwise the queue
loses stream position:

* HLEN is 24, PDO is 24 plus 4 when header digests are on, and HDGSTF and
  DDGSTF equal the queue's digest settings;
* DATAL is at least 1, and PLEN equals PDO plus DATAL plus 4 when data digests
  are on;
* PLEN is below 2\ :sup:`24`;
* the header digest matches, when header digests are on.

A PDU of any other type is skipped by its PLEN. Its common header must have
HLEN of at least 8, PLEN of at least HLEN and PLEN below 2\ :sup:`24`, or the
queue loses stream position. Its header digest is not checked.

Placement
~~~~~~~~~

The slot of a C2HData PDU is ``{queue, CID[5:0]}``. The PDU is placed when its
header is accepted, the queue is in sync, ``CONTROL.PLACE_ENABLE`` is set and
every check below passes, in this order; the first failing check is the
reason reported in a NOT_PLACED event.

.. list-table::
   :header-rows: 1

   * - reason
     - check
   * - 7
     - ``CONTROL.PLACE_ENABLE`` is set
   * - 5
     - CID[15:10] is zero
   * - 1
     - the slot holds a command (its length is not zero)
   * - 2
     - CID[9:6] equals the generation stored with the command
   * - 3
     - DATAO plus DATAL is at most the command's length
   * - 8
     - DATAO is not before the start of the command's cursor entry
   * - 6
     - the SGE list reaches DATAO before an entry with the end flag runs out,
       judged within the cursor entry and the 3 after it. Past them the PDU
       fails check 4, and the walk stops at the list's last entry.
   * - 4
     - DATAO lies in the cursor entry or in one of the 3 entries after it

Each data byte at offset ``o`` of the command's buffer (``o`` from DATAO to
DATAO plus DATAL minus 1) is written to ``address + (o - start)`` of the SGE
entry whose range ``[start, start + length)`` holds ``o``. Bytes beyond the end
of the last entry are not written, and the PDU's remaining bytes are dropped
without another event. After a placed PDU the command's cursor is the entry
that holds the PDU's last byte, so PDUs of one command must arrive in
increasing DATAO order to stay within the walk bound. Commands of one queue
may interleave their PDUs freely.

A PDU that fails reason 4 is not placed, and the engine then moves the
command's cursor in idle cycles to the entry that holds DATAO plus DATAL, or
to the list's last entry, so that the command's next PDU is placed. The walk
takes 3 cycles an entry, and longer while lookups, placement's reads of a
PDU's next entry or SGE writes take the SGE pool. A PDU of the command that
is looked up before the walk ends fails check 4 again. At
most one such walk runs at a time.
A long walk that is needed while another runs is not started, and the cursor
of its command stays where it was. A teardown or setup of the walking slot
cancels the walk.

Writes
~~~~~~

Data is written with AXI4 INCR bursts of 32-byte beats. A burst never crosses
a 512-byte boundary, an SGE entry's end or the end of the PDU, and holds bytes
of one queue only. The first and last beats of a burst may be partial, and
``axi_wstrb`` marks exactly the bytes written. A burst ends where its queue's
next beat is not yet inside the engine, where a beat of another queue places
bytes first, or where the PDU is abandoned behind it (its queue lost position
or was set up again), so bursts are often shorter than 16 beats. A PDU's
first burst holds at most two pieces (a piece is the part of one stream beat
that goes to one SGE entry) and never waits for the next beat, which keeps the
header-to-address latency short. An open burst whose next bytes have not come
within 32 cycles is issued as it stands. The address of a burst is sent only
for bytes already inside the engine, so the W beats of a burst never wait for
the stream. W beats leave in the order of their bursts' AW transfers. The W
channel does not wait for ``axi_awready``: the engine holds issued AWs in a
FIFO deep enough that every burst's W beats can leave first. ``axi_awid`` is
the number of the write tracker entry that holds the burst until its B
response. IDs are unique among bursts not yet answered, and responses may come
in any order. A response other than OKAY frees the entry and raises a
WRITE_ERROR event. A B response with an ID that is not outstanding is
ignored.

Where a burst ends short of these limits is free.

The engine may take the beats of different queues in another order than it
accepted them, because a beat that waits in the parser behind an earlier pass
of its own queue lets beats of other queues go ahead. A beat of another queue
has placed bytes first when the AW that follows the burst belongs to that
queue, so you judge this rule by the order of the AW transfers. The order of
bursts of different queues is otherwise free.

The header-to-address latency is counted from the acceptance edge of the beat
that completes the header, or of the PDU's first data beat if that comes
later, to the first edge at which ``axi_awvalid`` is high for the PDU's first
burst. It is at most 871 cycles while ``axi_awready`` and ``axi_wready`` are
high and tracker entries are free, for any traffic on ``rx_`` and ``cmd_``,
and it is longest behind full beats placed over SGE entries of one byte. The
target of 14 cycles is missed. Specification, Pipeline and latency derives
the bound.

Command port
------------

The queue manager sends 128-bit messages on ``cmd_``. Bits 3 to 0 hold the
operation. Unused and reserved bits must be zero. Messages are processed in
order. A COMMAND_SETUP or TEARDOWN takes its place in the stream at the edge
that accepts it, and a beat accepted at that edge comes before it.

A message that follows a teardown, or a rejected message whose REJECTED
response has not yet entered the response queue, waits inside the port until
that answer has entered the queue. It takes its place in the stream only when
the port takes it up after the answer, and beats accepted meanwhile meet the
state before it. The stream is not held while it waits, however long a full
response queue keeps the answer out. Behind a teardown, ``cmd_ready`` stays
low after the port has taken at most one such message, and a QUEUE_SETUP
taken there acts on the beats accepted after the teardown's answer is
accepted on ``cmd_rsp_``. Every message behind such a message waits with it.

.. list-table:: QUEUE_SETUP (1)
   :header-rows: 1

   * - bits
     - field
   * - 8:4
     - queue
   * - 9
     - header digests on
   * - 10
     - data digests on
   * - 11
     - queue enabled
   * - 63:32
     - TCP sequence number of the first byte of the next PDU header

A queue setup ends any PDU in progress on the queue and any resync, and the
queue is in sync at the given sequence. The setup takes its place in the
stream at the edge at which it is accepted on ``cmd_``. When it follows a
teardown, it takes its place at the edge at which the teardown's answer is
accepted on ``cmd_rsp_``, and when it waits behind a REJECTED response, as
the port takes it up. Beats and resync confirmations accepted after that edge
meet the new state. A confirmation accepted at that edge or earlier is
compared with the request that was pending before the setup, and beats of the
queue accepted at that edge or up to 16 cycles before it may be parsed with
either setting, so the queue manager sets up a queue only while its stream is
quiet. A setup held behind any other message keeps its place at its
acceptance, so ``rx_ready`` and ``rsy_cfm_ready`` stay low until the port has
passed that message on.

.. list-table:: SGE_WRITE (2)
   :header-rows: 1

   * - bits
     - field
   * - 14:4
     - SGE entry index, 0 to 2047
   * - 15
     - first entry of a list: its start offset is 0
   * - 16
     - last entry of a list (end flag)
   * - 27:17
     - index of the next entry, ignored in the last entry
   * - 51:28
     - length in bytes, 1 to 2\ :sup:`24` - 1
   * - 127:64
     - host address

The engine stores each entry with its start offset within the command's
buffer: 0 for a first entry, and otherwise the previous SGE_WRITE's start
offset plus its length. A command's entries must therefore be written in list
order, first entry first, with no other SGE_WRITE between them.

.. list-table:: COMMAND_SETUP (3)
   :header-rows: 1

   * - bits
     - field
   * - 8:4
     - queue
   * - 24:9
     - CID
   * - 35:25
     - index of the list's first entry
   * - 59:36
     - command length in bytes, 1 to 2\ :sup:`24` - 1

The slot ``{queue, CID[5:0]}`` gets the length, the generation CID[9:6] and a
cursor at the first entry. A setup of a slot that holds a command replaces it
for every PDU whose header is accepted after the setup. A PDU whose header is
accepted at or before the setup is placed with the command as it stood,
unless its header waits in ingress behind earlier headers of its queue, as
back-to-back PDUs of a few bytes do. Such a header may meet the new command
if it was accepted up to 15 cycles before the setup. Bursts already issued
for the old command still complete.

.. list-table:: TEARDOWN (4)
   :header-rows: 1

   * - bits
     - field
   * - 8:4
     - queue
   * - 24:9
     - CID

A teardown empties the slot ``{queue, CID[5:0]}``, whatever generation it
holds. Every byte of a PDU of the slot that was accepted in full before the
teardown is written, and TEARDOWN_DONE follows the B response of its last
burst. A queue whose PDU in progress belongs to the slot drops the rest of
that PDU, although beats of the queue accepted up to 12 cycles after the
teardown may still be placed while its stream continues. The TEARDOWN_DONE
response is sent once no burst of the slot is in flight anywhere in the
engine, so no byte is written to the command's buffers after the response.
A teardown of an empty slot is answered the same way.

A message with another operation, a COMMAND_SETUP or TEARDOWN whose CID[15:10]
is not zero, or a COMMAND_SETUP or SGE_WRITE of length 0 is rejected with a
REJECTED response and changes nothing. A COMMAND_SETUP whose CID[15:10] is not
zero and whose length is 0 is rejected with reason 2. The running start offset
wraps modulo 2\ :sup:`24`; since a command is shorter than 2\ :sup:`24` bytes,
an entry past the wrap is never reached by a placed PDU.

Responses and events
--------------------

.. list-table:: ``cmd_rsp_data``
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - kind
   * - 8:4
     - queue
   * - 24:9
     - CID
   * - 31:25
     - reason
   * - 63:32
     - information

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - reason
     - information
   * - 1
     - TEARDOWN_DONE
     - 0
     - 0
   * - 2
     - REJECTED
     - 1 unknown operation, 2 CID[15:10] not zero, 3 length 0
     - bits 31:0 of the message
   * - 3
     - DATA_DIGEST_ERROR
     - 0
     - DATAO of the PDU
   * - 4
     - WRITE_ERROR
     - ``axi_bresp``
     - bits 31:0 of the burst address
   * - 5
     - NOT_PLACED
     - see `Placement`_
     - DATAO of the PDU
   * - 6
     - RESET_DONE
     - 0
     - 0

Queue and CID are 0 in RESET_DONE and in a REJECTED response to an unknown
operation. In every other REJECTED response they are the message's bits 8:4
and 24:9. Responses and events share a 16-entry queue. The order of events is
free, even between the NOT_PLACED and DATA_DIGEST_ERROR events of one queue,
because the parser raises a digest error before placement looks up an earlier
PDU. An event that finds the queue full is dropped and counted in
``EVENTS_DROPPED``; TEARDOWN_DONE, REJECTED and RESET_DONE wait for room
instead. Command setups and SGE writes that are accepted send no response.

Resync
------

A queue loses stream position on a sequence gap or on a header that fails its
checks. The PDU in progress is abandoned, and nothing more of the queue is
placed until the queue is in sync again. The queue then hunts for a candidate,
a C2HData header that passes every header check. After a sequence gap the
hunt starts with the gap's own beat. After a header that fails its checks it
starts with the rest of that beat or with the next beat, which is free.

In each beat the hunt tries one start: the first byte of value 0x07 at which
every header field that lies within the beat passes its check (HDGSTF and
DDGSTF as set for the queue, HLEN 24, PDO 24 or 28, PLEN below 2\ :sup:`24`,
and, where DATAL lies within the beat, DATAL of at least 1 and PLEN equal to
PDO plus DATAL, plus 4 with data digests). A header that runs past the end of
its beat takes its remaining bytes from the queue's next beats, and it is
checked once it is complete. A header that passes is the candidate. One that
fails is dropped, and the hunt goes on with the beat after the one in which
it ends. In the beat of a sequence gap, only a start whose header lies within
that beat is tried.

The candidate's sequence number is sent on ``rsy_req_`` once its header has
been checked, and the queue tracks PDUs from it by their PLEN without
placing. A queue keeps its candidate until ``rsy_req_`` takes it, however
long ``rsy_req_ready`` stays low. The engine holds two requests for the
port, the first of them offered on ``rsy_req_``, and a newer candidate
found while the queue's earlier request still waits behind them replaces
that request, which is then never sent. A tracked header that fails its
checks starts a new hunt from the next beat.

.. list-table:: ``rsy_req_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - TCP sequence number of the candidate header
   * - 36:32
     - queue
   * - 63:37
     - zero

.. list-table:: ``rsy_cfm_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - TCP sequence number
   * - 36:32
     - queue
   * - 37
     - reject: the candidate is not a PDU boundary
   * - 39:38
     - zero

A queue has at most one request pending. A confirmation whose queue has a
request pending with the same sequence number is applied: without the reject
bit, the queue is in sync from the next PDU header it tracks, and that PDU is
placed; with the reject bit, the queue hunts again from its next beat. Any
other confirmation (early, duplicate, stale after a newer loss of position, or
for a queue without a pending request) is dropped and counted in
``CONFIRMATIONS_DROPPED``. A confirmation is compared with the request that
is pending when the confirmation is accepted.

Register ring
-------------

Configuration and counters are reached over a daisy-chained ring of 32-bit
words on ``ring_clk``. Every packet is two words on consecutive cycles, a
header and a data word, each marked by ``ring_in_valid``.

.. list-table:: Ring header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - node number
   * - 27:26
     - type: 1 read, 2 write, 3 response
   * - 25:24
     - status in a response: 0 done, 1 core in reset, 2 no such register
   * - 23:12
     - zero
   * - 11:0
     - byte address of the register

A request whose node number equals ``ring_id`` is taken off the ring, carried
to the core clock, and answered by a response packet with the same node
number and address. A read response carries the register's value, a write
response the written data. Every other packet passes through with a delay of
two ``ring_clk`` cycles. A response waits until no packet is passing through.
The node decides this from ``ring_in_valid`` in the same cycle, so that input
drives a few gates ahead of its flop, which the 2.5 ns ring budget allows.
The ring master keeps at most one request outstanding to each node. While the
core is in reset or initializing, a request is answered at once with status 1
and a data word of zero.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 6 10 9 30 19

   * - address
     - register, field
     - bits
     - reset
     - access
     - contents
     - while the other domain is in reset
   * - 0x000
     - ID
     - 31:0
     - 0x0DD70001
     - read
     - block identifier
     - read during a core reset: status 1, data 0
   * - 0x004
     - CONTROL.BURST_MAX
     - 3:0
     - 0xF
     - read, write
     - beats in the longest burst minus one, for bursts started after the write
     - write during a core reset: status 1, not applied; kept through a ring reset
   * - 0x004
     - CONTROL
     - 7:4
     - 0
     - read
     - zero, writes ignored
     - as BURST_MAX
   * - 0x004
     - CONTROL.PLACE_ENABLE
     - 8
     - 1
     - read, write
     - PDUs are placed; when clear, every PDU is NOT_PLACED with reason 7
     - as BURST_MAX
   * - 0x004
     - CONTROL
     - 31:9
     - 0
     - read
     - zero, writes ignored
     - as BURST_MAX
   * - 0x008
     - STATUS.READY
     - 0
     - 0
     - read
     - the engine has finished its initialization; reads 1 whenever it is answered with status 0
     - read during a core reset: status 1, data 0
   * - 0x008
     - STATUS
     - 31:1
     - 0
     - read
     - zero
     - read during a core reset: status 1, data 0
   * - 0x100
     - PDUS_PLACED
     - 31:0
     - 0
     - read, write clears
     - PDUs whose data bytes were all written, whatever their data digest,
       counted no later than their last W beat. A PDU cut short by a loss of
       position, a teardown or the end of its SGE list is not counted.
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x104
     - PDUS_NOT_PLACED
     - 31:0
     - 0
     - read, write clears
     - NOT_PLACED events raised, dropped or not
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x108
     - HEADER_ERRORS
     - 31:0
     - 0
     - read, write clears
     - headers that failed their checks
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x10C
     - DATA_DIGEST_ERRORS
     - 31:0
     - 0
     - read, write clears
     - data digests that did not match
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x110
     - SEQUENCE_GAPS
     - 31:0
     - 0
     - read, write clears
     - beats that did not start at the expected sequence
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x114
     - RESYNC_REQUESTS
     - 31:0
     - 0
     - read, write clears
     - resync requests sent
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x118
     - CONFIRMATIONS_DROPPED
     - 31:0
     - 0
     - read, write clears
     - confirmations dropped
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x11C
     - WRITE_ERRORS
     - 31:0
     - 0
     - read, write clears
     - B responses other than OKAY
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x120
     - EVENTS_DROPPED
     - 31:0
     - 0
     - read, write clears
     - events lost to a full response queue
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x124
     - BEATS_DROPPED
     - 31:0
     - 0
     - read, write clears
     - beats of a queue that is not enabled
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset
   * - 0x128
     - BYTES_PLACED
     - 31:0
     - 0
     - read, write clears
     - data bytes written, modulo 2\ :sup:`32`
     - read or write during a core reset: status 1, data 0, no clear; counts on through a ring reset

Every register is in the core domain, on ``clk``, and is reached from the
ring node on ``ring_clk`` through the handshake crossing. Its reset value is
the value after ``rst_n``. A read returns the register as it stands in the
core cycle that serves the access, which lies between the request's arrival
at the node and its response's data word. A write to ``ID``, ``STATUS`` or a
read-only field is answered with status 0 and changes nothing. An address
that is not in the map, or that is not a multiple of 4, is answered at once
with status 2 and a data word of zero, and changes nothing. While the core is
in reset or initializing, every request is answered with status 1, mapped or
not. A request for this node that arrives while the node still serves an
earlier one is dropped without a response.

Counters are 32 bits wide and wrap. One event adds 1, except that
``EVENTS_DROPPED`` can add 2 in one cycle and ``BYTES_PLACED`` adds the
number of strobe bits of each W beat, up to 32. A write to a counter clears
it, whatever the data. An event at about the time of the clear is either
cleared with the old count or counted in the new one, and the order is free.
No event counts twice, and every event after the write's response is
counted.

An access during a core reset, or during the initialization that follows
it, reaches no register and is answered as `Resets`_ describes. A write that
reached the core before a core reset is lost with the reset, as every
register's value is. A ring reset leaves every register as it is, and the
counters go on counting through it.

Resets
------

Each reset can be asserted alone, at any time, for at least two cycles of its
own clock.

``rst_n`` resets the core domain. From the first rising ``clk`` edge at which
the synchronized reset is seen, ``rx_ready``, ``cmd_ready``,
``rsy_cfm_ready`` and ``axi_bready`` are low, and every valid output is low. A
transfer that the source completes at that edge is discarded. Queue
contexts, commands in flight, pending teardowns, writes in flight, resyncs,
events, configuration and counters are lost. The host side's AXI interconnect
must be reset or drained together with the core, because bursts in flight are
abandoned. After release the engine writes every command slot empty, which
takes 2,048 cycles with the four ready outputs still low. It then queues
RESET_DONE, which is offered on ``cmd_rsp_`` at most 4 cycles after the first
of ``rx_ready``, ``rsy_cfm_ready`` and ``axi_bready`` rises. ``cmd_ready``
rises only after RESET_DONE has been taken, so that no command can be
accepted before the queue manager sees that earlier commands are void.
RESET_DONE voids every command and teardown sent before the reset, so the
queue manager sets up queues and commands again. No queue is enabled after a reset.

``ring_rst_n`` resets the ring node. The core's configuration and counters
are kept. A ring access in flight is lost: a write that reached the core
before the reset may or may not have been applied, and no response is sent.
``ring_out_valid`` is low from the first ``ring_clk`` edge at which the node
sees its reset, so a response whose header has already left ends after the
header, and a packet passing through is cut at the same edge.
Words that arrive while the ring reset is asserted or at the first
``ring_clk`` edge after its release are dropped, and so is the data word of a
packet whose header was dropped. A packet whose header arrives at the second
edge is taken or dropped whole. The node takes every packet whose header
arrives from the third edge on.

A ring access that arrives during a core reset, or during the initialization
that follows it, is answered with status 1. An access already carried to the
core when the core reset arrives is answered either with status 1 or
normally, and the order is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - teardown of a slot whose PDU is in progress
     - the rest of the PDU is dropped, and the answer follows the last
       burst issued for the slot
   * - teardown of a slot whose PDU was accepted in full but not yet written
     - the PDU is written in full, and the answer follows its last burst
   * - teardown of a slot whose command is being walked in idle cycles
     - the walk is cancelled before the answer
   * - two setups of one slot
     - the later one wins for every PDU whose header is accepted after it
   * - setup of a slot right after its teardown answer
     - PDUs whose header is accepted after the setup use the new command
   * - confirmation against a newer loss of position
     - dropped, since it no longer matches the pending request
   * - confirmation and the queue's next tracked header in one cycle
     - the header is tracked, and the following PDU is the first placed
   * - ring access during a core reset
     - status 1
   * - PDU lookup during an idle-cycle walk of another command
     - the lookup goes first, and the walk waits
   * - B response and a teardown compare in one cycle
     - the freed entry no longer counts

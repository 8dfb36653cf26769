Specification
=============

``sikkim_ddp`` places the data of NVMe/TCP C2HData PDUs straight into host
buffers. It sits between the TCP offload engine, which delivers the in-order
byte stream of each connection, and the host's AXI4 write path. The NIC has
one engine for each 200 Gb/s port. The engine finds the PDU headers in the
stream, checks both CRC32C digests, maps the PDU to a command that the queue
manager has set up, walks the command's scatter list and writes the payload
to host memory.

The block is one flat level in ASAP7, with 132,405 standard cells planned
(Planned size) and 12 SRAM macros. The core clock runs at 1.171875 GHz (853 ps), 1.5 times the
MAC's 781.25 MHz word rate, so the engine can take one 256-bit beat a cycle
and still has time for beats that must be split. The tight loops (SGE walk,
context bypass, digest combine) would be cut by any partition boundary, and
its port budgets would take most of the cycle, so the block is not
partitioned.

Everything seen at the ports and registers is specified in Interface, and the
signals between the unit groups in Unit boundaries.

Normal operation
----------------

You set up a queue with a QUEUE_SETUP message, which gives the TCP sequence
number of its next PDU header and its digest settings. For each command you
then write its SGE entries in list order and send a COMMAND_SETUP. The setup
stores the length, the generation CID[9:6] and a cursor at the list head in
the command's slot ``{queue, CID[5:0]}``. Each SGE entry is stored with its
start offset in the command's buffer, which the command port keeps as the sum
of the lengths written before it in the same list.

Each beat then passes through two unit groups:

#. Ingress registers the beat, reads the queue's context and locates the next
   PDU header from the PDU bytes remaining. A header can span two beats, and
   its first part waits in a per-queue store in the parser. Ingress checks
   the header and its digest, passes the data bytes on and keeps the queue's
   partial data digest, which it compares at the end of the PDU.
#. Ingress pushes one descriptor for each pass over the beat into
   placement's input FIFO. It never stalls, and back-pressure reaches the
   stream only through the credits behind ``rx_ready``.
#. For a new header, placement reads the command table at the PDU's slot,
   checks the command, reads the SGE entry at the command's cursor and walks
   to the entry that holds DATAO. The walk advances one entry a cycle, and at
   most 3 entries are walked inline.
#. The walker cuts the data into pieces, each a run of bytes of one beat that
   is contiguous in host memory. A beat that straddles an SGE end becomes two
   pieces and costs one extra cycle.
#. The writer rotates each piece to host alignment and gathers pieces into
   AXI4 INCR bursts. A burst covers only bytes already inside the engine, so
   its W beats do not wait for the stream. It ends at the first beat of
   another queue that places bytes, and the rotator then flushes the queue's
   leftover bytes as a strobed beat. Bursts also end at 512-byte boundaries, so none crosses a
   4 KiB page. Issued AWs wait in an AW FIFO, and the W channel does not
   wait for ``axi_awready``.
#. The write tracker holds each burst, under its AXI ID, until its B
   response.
#. At the end of a PDU the walker writes the command's cursor back to the
   table at the entry that holds the PDU's last byte. It forwards the new
   cursor to any lookup of the same slot that is already in the pipeline.

Because each command keeps its own cursor, any number of commands can
interleave their PDUs on one queue. The PDUs of one command must arrive in
increasing DATAO order to stay within the inline walk.

Configuration and counters are reached over the register ring on
``ring_clk``. The ring node passes other nodes' packets through. It carries
the accesses addressed to it to ``ddp_regs`` in the core domain by a
four-phase request and acknowledge handshake.

Teardown, errors and resync
---------------------------

Setups and teardowns of a slot act in stream order. The command port sends
the walker a mark at the edge after it accepts such a message, and the walker
keeps up to four marks, each with its own window of 5 edges, since no beat is
pushed sooner than 5 edges after its acceptance. The lookup holds the oldest
message until every descriptor that was in placement at its mark, or that was
pushed in its window, has left P, and for a teardown until its queue has no
pass left in ingress, for at most 16 cycles. A later descriptor of a marked
queue waits in T until its message is written. A message that arrives
behind an answer still to enter the response queue, that of a teardown or a
REJECTED one, is marked only when the port takes it after the answer, so that
a full response queue never holds a marked queue in T. The
lookup then writes the table, and for a teardown it cancels any idle-cycle
walk of the slot and makes every queue whose PDU in progress uses the slot
drop the rest of that PDU. A teardown is answered once no burst of the slot
is left in the writer, the AW FIFO or the tracker. The current slot and
in-PDU bit of each queue are kept in flops, so this check covers all 32
queues in one cycle. A later setup of the slot writes a new cursor, so no
cursor of the earlier command survives.

A PDU that fails a check is not placed and raises a NOT_PLACED event (see
Interface, Placement). When DATAO lies more than 3 entries past the cursor,
the walker also moves the cursor in idle cycles to the entry that holds
DATAO plus DATAL, so that the command's next PDU is placed. Only one such
walk runs at a time, and a lookup always takes the SGE pool ahead of it.

When a queue loses stream position, its PDU in progress is abandoned.
Ingress hunts for a candidate header, sends its sequence number on the
resync request port and tracks PDUs from it without placing. Firmware either
confirms the candidate, and the queue is in sync from the next header it
tracks, or rejects it with ``rsy_cfm_data[37]``, and the hunt restarts at the
queue's next beat. A candidate must pass every header check, including PLEN
below 2\ :sup:`24`, so a length of 2\ :sup:`24` or more found in user data
is not taken. The rules are given in Interface, Resync.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - group
     - module
     - contents
   * - ingress
     - ``ddp_rx_in``
     - input registers, credit counter and ``rx_ready``
   * - ingress
     - ``ddp_parser``
     - context read and write-back with bypass, header locate and assembly,
       split-header store
   * - ingress
     - ``ddp_crc32c``
     - header digest, data digest over any byte range of a beat, partial
       digest combine
   * - ingress
     - ``ddp_resync``
     - per-queue resync state, request and confirmation
   * - placement
     - ``ddp_sge_walker``
     - input FIFO, per-queue placement state, cursor, eight-bank read, bank
       mux, next-link select, idle-cycle walk
   * - placement
     - ``ddp_cmd_lookup``
     - command table read and checks
   * - placement
     - ``ddp_writer``
     - byte rotator, burst split, AW FIFO, W channel
   * - placement
     - ``ddp_tracker``
     - ``TRACKER_ENTRIES`` entries, B response, teardown compare
   * - control
     - ``ddp_cmd_port``
     - message decode, SGE start offsets, teardown sequence, 16-entry
       response queue
   * - control
     - ``ddp_regs``, ``ddp_ring_stop``
     - core-domain registers and counters, ring node on ``ring_clk``
   * - wrappers
     - ``ddp_sram_cmd``, ``ddp_sram_sge``, ``ddp_sram_ctx``,
       ``ddp_clock_gate``, ``ddp_sync``, ``ddp_reset_sync``
     - macros, ICG cell, synchronizers

Pipeline and latency
--------------------

The header-to-address latency is defined in Interface, Writes, and its
target is 14 cycles. Ingress takes 5 cycles and placement 6, which leaves 3
cycles for inline walk steps and for waiting in placement's FIFO. Edges are
counted from the acceptance of the beat, and ``s`` is the number of inline
walk steps, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - edge
     - group
     - work
   * - 0
     - ingress
     - stream input register
   * - 1
     - ingress
     - queue context read
   * - 2
     - ingress
     - context data with bypass from later stages, header locate
   * - 3
     - ingress
     - header bytes aligned to byte 0 and joined with bytes held from the
       previous beat, field decode (type, CID, DATAO, DATAL, PDO, flags),
       header digest reduced to three partial sums
   * - 4
     - ingress
     - partial sums added, header digest compare and header checks,
       descriptor pushed (``ig_valid``)
   * - 5
     - ingress
     - spare, for a second pass of the beat or a wait behind an older header
   * - 6
     - placement
     - FIFO output, command table read
   * - 7
     - placement
     - command checks
   * - 8
     - placement
     - SGE read at the cursor
   * - 8 + s
     - placement
     - walk steps, one SGE read each
   * - 9 + s
     - placement
     - bank mux, host address from the entry's address and start, piece
       valid
   * - 10 + s
     - placement
     - burst length, tracker allocation
   * - 11 + s
     - placement
     - AW register, ``axi_awvalid``

The header digest is linear, so the rotate stage reduces each third of the
header to its own partial sum, with the received digest folded into the
first. The check stage then only adds three words before its compare, which
keeps the digest off the descriptor and credit flops.

A pass of a queue waits while an older pass of the same queue may complete a
header, because it needs the state that the header check decides. The wait is
one cycle when the header is a C2HData header that cannot leave a remainder
in its beat, which is the case when it ends at the end of its pass or when
its DATAL carries the PDU past the beat. At most 8 bytes follow a header that
starts in the beat, so a DATAL of 8 or more is enough there. A header that
started in an earlier beat can leave up to 31 bytes, and needs a DATAL of 32
or more, a DATAL that is already known and covers the bytes left, or, when it
started in the last 16 bytes of the previous beat, a DATAL that ends the
PDU's data exactly at the end of the beat. That last case is worked out for
each of these 16 start positions and each header digest setting while the
beat waits ahead of the locate stage. A beat that goes from the stream input
register straight into the locate stage is given it only when the beat is
full, because its byte count comes too late for the compares. The younger
beat then goes ahead on the state that the header will have if it passes. If
the header fails, that beat is handled as after a sequence gap, without
counting one and without an abort. In every other case, and always for a
setup or a confirmation, the wait is two cycles.

A C2HData header whose PDU ends inside its beat can leave a remainder, the
bytes of the beat after its data. When the locate stage holds no pass while
the header is in the rotate stage, the rotate stage hands the remainder back
to it at the next edge, and every waiting pass holds back for that cycle.
The remainder goes on the state that the header will have if it passes. If
the header fails, the remainder is squashed one stage later, places nothing
and leaves the queue hunting from its next beat. Otherwise the check stage
hands the remainder back one cycle later, as for other headers.

A C2HData header that started in the last 16 bytes of the previous beat has
its DATAL within the beat, and without a data digest the locate stage hands
its remainder back to itself at the edge after the header. The lane after
the PDU is worked out ahead of the locate stage for each of the 16 start
positions and each header digest setting, on the same terms as the exact
end above. The remainder goes this way only when no pass of another queue
waits, the header's beat cannot show a sequence gap, no older pass of the
queue in the rotate stage may still fail and placement flags no backlog.
Placement flags a backlog while the work of the descriptors out on credit
reaches its target, a descriptor waits in its FIFO or a credit is held.
Ingress then sets no pace, and a beat taken sooner would only wait longer in
placement. The queue's next beat may follow the remainder in the next cycle,
as behind a header that cannot leave a remainder. If the header fails, the
remainder is squashed one stage later, and a beat that followed it is
squashed as a beat that went ahead of the header.

The input stage also reads DATAL for a C2HData header at lane 0, for each
header digest setting. The queue's next beat then enters the locate stage in
the next cycle, with no wait, when it cannot need a hunt replay, the header
cannot meet a sequence gap and the beat holds no candidate that runs past
its end. A header that started in the last 16 bytes of the previous beat and
whose PDU ends exactly at the end of the beat, without a data digest, leads
the next beat in the same way. A beat with no candidate goes in this way
only when the header ahead did not itself go ahead with a candidate. A beat
whose first candidate is its own lane 0 header, which the header ahead leads
to, may also go when the header ahead went ahead with a candidate, but not
when the header two ahead did as well, so at most two beats are ahead of an
unchecked header.
If the header then fails, that beat is squashed one stage later, places
nothing and returns its credit, or, when its own header is its first resync
candidate, it is checked as the candidate where it is. A lane 0 header that
went ahead of that candidate is then tracked behind it, as it would be after
the check. If the candidate fails as well, that header is squashed or taken
as the next candidate in the same way. PDUs that fill one beat each (DATAL 8
without digests) are therefore taken at 3 beats in 4 cycles. A pass holds
one header at most, so a header that follows other bytes of its beat costs a
pass of its own. A header that follows a complete header costs a free cycle
as well, unless the complete header started in the last 16 bytes of the
previous beat and its remainder goes from the locate stage. A beat that
holds a candidate other than a whole header at lane 0 cannot follow a header
at once, and one whose candidate may run past its end waits for the header's
check. Back-to-back PDUs of 16 data bytes or less whose headers do not all
start at lane 0 are therefore taken below the port rate (Interface, Stream
input).

With no walk steps and an empty FIFO the latency is 11 cycles, and with 3
steps it is 14. The walker falls behind ingress when beats split, when a beat
carries two passes and when it walks, and the wait in its FIFO comes out of
the same 3 cycles. A header that needs ``s`` steps meets the target only if
it waits at most 3 - ``s`` cycles in the FIFO. Placement therefore holds back
credits to keep its backlog within that slack. A header that needs 3 steps
has no slack at all.

Placement takes the work of a descriptor as the mean number of walker cycles
over the last eight descriptors, starting from 15 cycles after a reset. It
counts the credits it holds or defers in the units that ingress charged for
them, one for each descriptor of a beat, and it holds back a returned credit
while the descriptors out on credit would need more than 12 such cycles, or while two descriptors wait in
its FIFO, and it always leaves 2 credits out. Held credits go back in cycles
when nothing waits and the work allows it. The mean is kept through idle
cycles, so a burst after a pause finds only the credits that the last beats
earned. Ingress may keep a beat on its credit until the next beat of its
queue, so after 64 cycles with nothing in ingress or placement one held
credit is released even when the mean is against it. Credits that are
already out cannot be taken back, so a heavy burst that follows light
traffic still fills the FIFO. The beats in T, C and P count as out on credit
in this decision, although their credits have gone back. In the walker unit
bench the first round of ``peak_split_every_beat`` has its first piece 12
cycles after acceptance.

Latency bound
~~~~~~~~~~~~~

The target of 14 cycles is missed, and no rule for handing out credits can
meet it. ``rx_ready`` admits each beat a cycle before the beat is seen, and
the cost of a lookup is known only in P. A beat can complete two C2HData
headers (the last byte of one header, its data byte, a whole header and one
data byte fill 27 bytes), and both are admitted together. A lookup that walks
3 entries from the table cursor holds P for 6 or 7 cycles, so the second
header of such a beat is at least 6 cycles later than the first, which
already takes 14 cycles. In ``+test=walks`` the two headers of one beat at
DATAO 527 and 591 reach ``axi_awvalid`` 7 cycles apart.

The latency is bounded instead by the work that the credits let in ahead of
the header. A beat keeps one credit until its last pass leaves the FIFO, so
when the header's descriptor is pushed at most 7 other beats hold credits (8
less the header's own), and at most 4 more have passes in T, C, K and P. The
passes of one beat place at most 32 bytes. P takes 2 cycles for each byte
placed over SGE entries of one byte (a piece and a link step), so one beat
holds P for at most 64 cycles. A pass holds the locate stage of its queue
for at most 3 cycles, and a beat has at most 3 passes.

The command table has one port, and a write takes it ahead of any read, so
a header whose table word is not yet read waits in T for each write. The
clear after a core reset ends before any beat is accepted, and in operation
the writes come from two sources:

* A lookup that finds its entry while its queue is on another command
  writes that command's cursor back. A lookup that leaves its walk to idle
  cycles writes nothing back and starts the walk instead, which writes the
  cursor once when it ends, and only one walk runs at a time. The 23
  lookups ahead of the header (2 for each of the 11 beats and 1 for the
  earlier pass of its own beat) and a walk already running therefore cause
  at most 24 writes.
* A COMMAND_SETUP or TEARDOWN writes its slot once. One that is marked
  after the header's descriptor is pushed, or whose window of 5 edges takes
  in the push, waits for the descriptor to leave P, so only the 4 marks
  still outstanding at the push (two port slots, the staged message and the
  lookup's) can go first. Each of them holds any later descriptor of its queue in T, and
  everything behind it, until the beats counted at its mark have left P
  and its write is issued. P then stands idle for at most 4 cycles, from the
  cycle after the last of those beats leaves to the cycle the held
  descriptor reaches P (mark count, write, T and C), and the write's own
  cycle at the table can cost 1 more. A setup also waits for an SGE write
  ahead of it, but that write takes the pool as soon as P is idle.

A write to the slot of a lookup in C, K or P makes the lookup read its
cursor entry again and walk from the start. This costs up to 3 cycles while
the lookup is in C or K, or for a write-back in its first cycle in P, and up
to 7 for the end of an idle-cycle walk while it is in P, because a write
other than a write-back also takes a cycle to check the new word. A setup or
teardown of the slot is ordered either ahead of the lookup, which then waits
for it in T, or behind it. The slot can therefore be written at most 3 times
while the lookup is there: by a walk already running, and for each of the 2
lookups ahead of it in K and P by its write-back or by the end of the
idle-cycle walk that it starts. Only one of these writes can land after the
lookup's first cycle in P, because only P issues write-backs and once the
lookup is in P no lookup is left ahead to start another walk. The restarts
cost at most 13 cycles (3, 3 and 7), and a lookup with its walk holds P for
at most 20. A beat with one header places at most 8 bytes, and a beat with
two places at most 7, so no beat with headers holds P for more than 54
cycles.

The terms, in cycles after the acceptance of the header's beat, while
``axi_awready`` and ``axi_wready`` are high and tracker entries are free,
are:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - term
     - cycles
   * - descriptor pushed, without waits
     - 4
   * - waits in ingress behind 22 passes of the header's queue (3 for each
       of the 7 beats that hold credits, and the earlier pass of the
       header's own beat), 3 cycles each
     - 66
   * - a teardown's window on the header's queue, which holds the
       descriptor in T (Teardown, errors and resync)
     - 16
   * - P work of the 11 beats ahead, 64 cycles each
     - 704
   * - the earlier pass of the header's own beat, at most 7 bytes
     - 14
   * - cursor write-backs and idle-cycle walk writes that hold lookups in
       T, one for each of the 23 lookups ahead and one for a walk already
       running
     - 24
   * - slot messages marked before the push, 4 at 5 cycles each
     - 20
   * - the header's own lookup with 3 walk steps from the table cursor,
       piece, burst length and AW
     - 10
   * - restarts of that walk by writes to its slot
     - 13
   * - bound
     - 871

Delays before the push need no term of their own, because the table counts
the whole work of the beats ahead from the push. The terms are added,
although the credits that let beats wait in ingress cannot at the same time
fill P with beats of 64 cycles, so the bound is pessimistic there.
``+test=walks`` comes closest with one queue without digests and a command
whose SGE list is one entry of 4,096 bytes followed by 316 to 332 entries of
one byte. A single PDU covers the list, with full beats every cycle. The 4
KiB entry brings the walker's mean work down to one cycle, so every credit
is out when the one-byte entries begin, and each of their beats then holds P
for 64 cycles. The header of the next PDU, of a command with 16-byte entries
at DATAO 48, completes in the beat after them and walks 3 entries. B
responses come 1 to 20 cycles after each burst. The worst header takes 270
cycles, because the credits deferred while P is on those beats are held.
With 332 one-byte entries and COMMAND_SETUP messages of the header's queue
offered on ``cmd_`` back to back from 1 to 4 beats before the header's beat,
the marks ahead of its descriptor are written only after the beats ahead
have left P, and the worst header takes 282 cycles. When one setup follows
each of the 4 beats before the header's beat instead, each mark holds
another beat in T, and the worst header takes 284 cycles, 14 more than with
a quiet ``cmd_``.

When two commands take turns on one queue with 2-byte PDUs that each walk 3
entries from a cursor that the other command's header has just written back,
and a PDU of a third command is walked in idle cycles after every fourth
pair, the worst header takes 53 cycles with a quiet ``cmd_`` and 46 with
setups offered back to back. Setups of the stream's own queue hold its
descriptors in T, so the credits then slow the stream. With 2-byte PDUs that
each walk 3 entries after a 4 KiB PDU, the worst is 61 cycles, and the other
runs give 29 in ``+test=interleave``, 20 in ``+test=peak`` and 13 in
``+test=sustained``.

The testbench fails any header later than 871 cycles. After a change to
``CREDITS``, to the passes of a beat, to P's cycles for a piece or a link
step, to the cycles a pass holds ingress, to the stages between the FIFO
and P, to the writers of the command table or to the marks of slot
messages, take each term again from the RTL and run ``+test=walks``.

Credits and input FIFO
~~~~~~~~~~~~~~~~~~~~~~

A credit goes round a loop of 8 cycles. Edges are counted from the
acceptance of the beat that takes the credit, for a beat that needs one pass
and finds placement's FIFO empty.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - credit
   * - 0
     - beat accepted into the stream input register
   * - 1 to 3
     - parser stages
   * - 4
     - descriptor pushed (``ig_valid``), and popped into the walker's T
       register in the same cycle
   * - 5
     - returned or held back by placement, from the T register
   * - 6
     - ``be_credit``, which ``ddp_rx_in`` adds to its counter in the same
       cycle
   * - 7
     - ``rx_ready`` raised on it
   * - 8
     - next beat accepted on it

To accept one beat a cycle, ``CREDITS`` is 8. A beat that waits in ingress or
in the FIFO keeps its credit for longer, and the stream then loses the same
number of cycles.

The credit goes back before the walker has finished with the beat, because C
and P still read it. Returning it when P finishes would add two cycles to
the loop and put P's done decision on the credit path. The walker also has a
skid register K between C and P (see Timing margins), and P releases a
finished beat's slot one cycle late. The beat store therefore has 5 slots
more than ``CREDITS``, 13 in all, for the beats in T, C, K and P and the
slot being released. A credit that falls due while K holds a beat is
deferred until K is empty, so that the skid register does not lengthen the
backlog that returned credits allow. When K empties, the deferred credit is
held back instead if the credits out exceed a second fit, found from the sum
of the last eight costs plus the cycles by which P's descriptor has already
run past their mean. K is full while P works on a long lookup, and the mean
alone learns of that lookup only when it ends. When placement decides
whether to hold a credit back, it still counts the beats in T, C, K and P as
out on credit.

After reset ``ddp_rx_in`` hands out only the 8 credits that the loop needs
and holds any further credits of ``CREDITS`` back. It releases one held-back
credit with each credit that placement returns. With every credit handed out
at once, the first beats after reset could fill placement's FIFO before
placement holds any credit back.

A beat can carry two passes, the end of one PDU's data and the start of the
next. It cannot carry data of three PDUs, because each new PDU needs its
24-byte header and at least one data byte (1 + 25 + 25 bytes is more than 32).
The input FIFO holds ``CREDITS`` plus 8 descriptors, 16 in all, which is two
for each credit, so it cannot overflow. A descriptor keeps its credit until it
leaves the FIFO. Each descriptor carries its beat's slot, so the FIFO and the
beat store together are the payload FIFO ahead of the rotator.

A queue setup takes a credit in the same way as a beat, because a setup on a
queue with a PDU in progress pushes an abort descriptor. ``ddp_rx_in`` opens
the setup port only while a credit is left and charges the credit when the
setup is accepted. A setup that pushes nothing gives its credit back at the
check stage, and an abort carries its credit to placement, which returns it
as for a beat. Without that credit, a burst of setups during a writer stall
could push more aborts than the FIFO holds. A confirmation changes only the
sync state of its queue and never pushes a descriptor, so it is accepted
without a credit.

Bursts and tracker entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer fixes a burst's length when it allocates the burst's tracker
entry, 10 edges after its first beat was accepted. At one beat a cycle the
core takes 300 Gb/s, so the stream at 200 Gb/s brings 2/3 of a beat a cycle.
About 7 more beats of the queue are inside the engine by then, and a burst
covers about 8 beats (256 bytes). When queues interleave in runs of 16 beats,
the end of each run ends a burst and a 512-byte boundary often cuts one more,
so bursts average 6 to 7 beats.

The tracker holds each burst over the 650 ns host write round trip (762
cycles). At 200 Gb/s with 10% margin, 220 Gb/s for 650 ns keeps 17,875 bytes
in flight, and the number of entries is that figure over the average burst.

.. list-table::
   :header-rows: 1

   * - arrival
     - average burst
     - entries needed
   * - one queue
     - 8 beats (256 bytes)
     - 70
   * - 16-beat runs
     - 7 beats (224 bytes)
     - 80
   * - 16-beat runs, with 512-byte cuts
     - 6 beats (192 bytes)
     - 94

``TRACKER_ENTRIES`` is chosen by the sustained run. Among the values that
reach 220 Gb/s there, it is the one that brings the block nearest 50,000
cells, which is the smallest, and it is never chosen for cell count alone.
The 7-bit AXI ID covers up to 128 entries.

Bursts turned out longer than estimated. In run 2 (commit ``c8b19f0``) the
sustained run reached 227.2 Gb/s with 64 entries, so its bursts average 288
bytes (9 beats). ``TRACKER_ENTRIES`` is 64, the smallest value tried that
reaches 220 Gb/s. At commit ``3bd43ac`` the same run gives 204.7 Gb/s, which
meets the 200 Gb/s limit but not the 10% margin.

.. list-table::
   :header-rows: 1

   * - entries
     - sustained stream (run 2)
   * - 56
     - 198.0 Gb/s
   * - 60
     - 212.9 Gb/s
   * - 64
     - 227.2 Gb/s

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - memory
     - macro
     - count
     - organisation
   * - command table
     - ``fakeram7_2048x39``
     - 1
     - word ``{cursor 11, length 24, generation 4}`` at slot ``{queue,
       CID[5:0]}``, length 0 for an empty slot
   * - SGE pool
     - ``fakeram_256x128``
     - 8
     - word ``{address 64, length 24, start 24, link 11, last 1}`` (124
       bits) under two flags that the walker adds on the write, bit 124 for
       a length of 32 or more and bit 125 for a start in the last 32 bytes
       of a 4 KiB page, entry ``i`` in bank ``i[2:0]``, row ``i[10:3]``
   * - queue context
     - ``fakeregfile_32x46``
     - 3
     - 138 bits a queue: expected sequence number 32, PDU bytes remaining
       24, partial data digest 32 and 50 bits of parse and resync state

The command table and the SGE banks are single-port macros, so lookups and
walks share them with the command port's writes, the cursor write-backs and
the clear after reset. The context regfiles have a read and a write port, so
a read-modify-write completes each cycle.

The kit has only typical views of these macros. Timing through them carries
a 10% derate (218 ps clock-to-output becomes 240 ps, 50 ps setup becomes 55
ps), and any figure that rests on them is an estimate. The kit's regfile
model has ports that disagree with its LEF, so the project uses its own
model. The macro models carry no power, and the power analysis adds 6 mW for
each 2048x39 and 256x128 macro and 2 mW for each 32x46, 60 mW in all.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 0.853 ns
     - every unit but the ring node
   * - ring
     - ``ring_clk``
     - 5.0 ns
     - ring node, asynchronous to ``clk``
   * - scan shift
     - ``clk``, ``ring_clk``
     - 10 ns
     - both clocks pulsed in mode ``shift``

Clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. The
modes are ``func`` and ``shift``, each with its own SDC.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Each is
asserted asynchronously and released through ``ddp_reset_sync``. Flops use
the synchronized reset synchronously, only on control state, and data
registers have no reset, because ASAP7 has no scan flop with an asynchronous
reset. After a core reset the engine writes all 2,048 command slots empty,
since the table holds random data at power-up and stale commands after a
reset. ``cmd_ready`` rises only after RESET_DONE has been taken, because the
message model showed that a command taken before it cannot be told apart from
one sent before the reset (see Protocol models, Counterexamples). What each
reset does alone is given in Interface, Resets.

Scan is full. All flops of both domains are on chains except the stages of
``ddp_sync`` and ``ddp_reset_sync``, because a synchronizer's first stage
must feed its second stage and nothing else. ``ddp_clock_gate`` ties its ICG
cell's test enable to ``scan_en``. The scan ports are in the RTL, which ties
``scan_out`` low. After the floorplan the flow swaps every other flop for
its scan twin (``SDFHx*``) with SI looped back to the flop's own QN, and
after global placement, before legalization, it stitches the loops into 16
chains:

- Each chain lies within one clock domain, found by tracing the flop's clock
  pin through buffers and clock gates to ``clk`` or ``ring_clk``. The ring
  domain gets one chain and ``clk`` the other 15, whose lengths differ by at
  most one flop.
- A domain is cut into strips of equal flop count from west to east. A chain
  runs up and down an even number of lanes, about 2 um wide, across its
  strip, so that it starts and ends at the south end of the strip.
- The core chains are numbered 0 to 14 from west to east, like their pins,
  and chain 15 holds the ring domain. Chain ``i`` runs from ``scan_in[i]``,
  which feeds the first SI directly, to ``scan_out[i]``, which the last
  flop's QN drives in place of the tie cell.

Before global routing the flow puts an AND gate with ``scan_en`` between
each chain's last driver and its ``scan_out`` port. The last flop of a chain
has no reset, so without the gate the port would show an unknown value after
reset, where the RTL drives it low.

After the clock tree the frozen RTL (run 8) has 32,754 scan flops, 174 of
them on the ring chain and 2,172 on each core chain. ASAP7's scan flop has
only the inverted output QN, so a chain of odd length delivers the
complement of what was shifted in.

Clock trees
~~~~~~~~~~~

The flow builds one tree for each clock and repairs timing after it with
the constraints read again, so that the port budgets count from the mean
clock arrival of the built tree. The memories' clock pins are taken off
the clock net before the tree is built. Each is then clocked at the
arrival of the register leaf nearest to its clock pin: a chain of clock
buffers, one each 60 um, runs from a tree net to the pin, starting at the
net one level above that leaf and moving one level up the tree while the
pin still arrives more than 10 ps after the leaf's flops. Left to the tree
builder, the macros get a tree of their own that arrives earlier. Hung on
the nearest register leaf instead, a distant pool bank got 550 ps of leaf
wire in run 4. A single buffer beside each macro, fed from the net above
the nearest leaf, clocked the SGE pool 180 ps after the walker's flops in
run 11, because the pool's clock pins lie on the macros' far edges, up to
170 um from the nearest flop, and the read paths from the pool lost that
time. With the chains (run 13), every memory pin arrives within 21 ps of
its leaf at placement parasitics, through 1 to 6 buffers, and setup after
global routing improved from -378.6 to -248.8 ps.

A leaf whose sinks span more than 45 um (half the perimeter of their box)
is cut in two at the median of its longer side, each half driven by a
buffer of the leaf's kind at the centre of its sinks. In run 11 the routed
leaves of the command port's stage clock, 65 to 110 um across, reached
78 ps of clock slew at TT against the limit of 60.

Registers at ports must arrive within 5% of the period of their clock's
mean arrival, from which the port budgets count. In run 12 the command
port's slot registers, behind the slot clock gates and their clones, came
57.4 ps early at SS after routing, although placement parasitics after
the tree showed at most 17.6 ps. After the tree, each leaf's port
registers (those that an input port reaches, or that reach an output,
scan and reset ports aside) that arrive more than 5 ps before their
clock's mean at the slow corner move behind a new clock buffer fed from
that leaf, which delays them by one buffer stage.

The tree builder clocks each clock gate early, by the delay of the gate
and of its gated subtree, so that the gated flops line up with the rest.
An enable into a clock gate therefore has about 240 ps less than a path
between flops, and must come from a flop or from a few gates after one.

After the tree the buffers inside each gated subtree move to the centre of
the pins they drive, from the deepest level up. Each clock gate is then
compared with its clock's ungated flops: a gate whose flops arrive more than
12 ps early gets a delay buffer in front of its clock pin, and one whose
flops arrive more than 12 ps late moves one tree level up, unless that makes
its flops worse.

After the tree the flow regroups each chain by clock gate, then by clock
leaf, and keeps its first and last flop. Consecutive flops on one leaf see
almost no skew across their direct QN to SI link, so hold repair needs far
fewer buffers (9,638 against 27,486 in run 4, and 1,548 scan buffers against
7,975 once chains were also grouped by gate in run 25).

The budget of the ``clk`` tree follows from the outline. The pin enters at
the middle of the west edge, so the farthest flops lie about 257 um north or
south and 147 um east of it, some 400 um of wire, and the upper tree splits
first into north and south halves. At about 35 ps a buffer stage at SS, the
tree needs about ten levels to reach 35,300 register pins in leaves of about
twelve flops, so the mean insertion is budgeted at 520 ps at SS and 310 ps at
FF. Through the 5% derates, a branch that two registers do not share costs
setup up to 10% of its delay, about 45 ps between registers whose clocks part
at the root. A scan link from QN to SI has 47 ps of clock-to-output at FF
against 8 ps of hold uncertainty and about 5 ps of hold time, so it needs no
hold buffer while its capture clock arrives at most 30 ps after its launch
clock at FF (55 ps at SS). That is the budget between leaves that a scan
link or a short path joins. Over all register pins the spread is budgeted at
100 ps at SS, and port registers must stay within 42.6 ps of the mean. Run 25
meets the insertion budget after the tree (505.9 ps at SS) but not the
spread (143.3 ps after the tree and 221.7 ps at global routing, where 51
clock nets are bent round the crowded east side by the router).

Global routing repairs slew and capacitance with a 10% margin, then setup on
the worst tenth of its violating endpoints, then hold with a 10 ps margin,
all on global-route parasitics, because wires that detour only show there.
In run 23, without that repair, a W store word's gated clock arrived 150 ps
late behind a net that global routing took over 332 um for a span of 72 um.

The ECO stage on the routed database edits clock pins as well as cells
(``flow/eco_clocks.tcl``). Each edit moves a pin to another net of the same
clock below the same clock gate, through buffers only, so the function does
not change, and the nets whose pins change are routed again.

- A clock gate whose port registers arrive more than 12 ps inside the port
  limit late takes its clock from the input of the buffer that drives it,
  where that keeps its registers inside the limit on the early side too.
  The tree builder hangs a gate on a leaf net and builds the gated tree
  below it, so its registers come one gate and a tree later than their
  neighbours; in run 35 the command port's slot registers came up to
  81.8 ps after the mean ``clk`` arrival at SS.
- After the Vt swap and the split wires, the capturing flop or clock gate
  of each path that still misses setup moves to the nearest clock net that
  comes 5 ps later than the slack asks, else a capturing flop gets one or
  two BUFx2 clock buffers of its own (10 ps past the slack, since their
  nets have no parasitics until routed), else the launching flop moves to
  an earlier net. An edit stays only where the total negative slack falls
  by 5 ps or more, hold stays above -10 ps or what it was, and every port
  register stays within the limit; hold repair follows, and port registers
  later than the limit less 12 ps get an SLVT clock buffer. Port skew is
  measured from the mean arrival at every register pin of the clock, as
  sign-off measures it.

The W output register's clock gate is enabled while a word is ready, and
``axi_wready`` selects the load at the register's flops. An enable taken
from ``axi_wready`` would have to arrive about 240 ps before the mean of
``clk``, where the gate is clocked, and the input's budget counts from that
mean.

The insertion delay and skew of each clock are measured at every register
clock pin by ``scripts/clock_report.tcl``, which writes ``4_cts_clock.txt``
in the flow's reports, with placement parasitics before the tree's repair.
Run 8 (the frozen RTL) gives these figures.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - register pins
     - insertion, mean (ps)
     - skew (ps)
   * - ``clk``, SS
     - 32,584
     - 491.3
     - 101.2
   * - ``clk``, FF
     - 32,584
     - 294.1
     - 51.0
   * - ``ring_clk``, SS
     - 180
     - 180.6
     - 10.3
   * - ``ring_clk``, FF
     - 180
     - 100.0
     - 6.3

Floorplan
---------

The outline is 3.5:1, with the long edges facing the offload engine (west)
and the host DMA (east). Utilization counts standard cells and macros over
the core and starts at 48%. The macros take 14,930 um\ :sup:`2`:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - 3,387
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 3
     - 306

With about 9,000 um\ :sup:`2` of standard cells, the core is (9,000 +
14,930) / 0.48 = 49,850 um\ :sup:`2`. At 3.5:1 its width is the square root
of 49,850 / 3.5, which is 119.3 um, and its height 417.7 um. The die adds a
margin of 1.08 um (four rows) on each side, so it is about 121.4 x 419.8 um.
The outline is taken again from the synthesized netlist, with each flop
counted at the area of the scan flop that replaces it. It was fixed at RTL
freeze, at commit ``29d4cc2`` (run 8), as a die of 149.094 x 516.240 um
around a core of 146.934 x 514.080 um.

The first synthesis (run 1) gave 132,196 cells against the estimated 50,000,
which is 2.6 times the estimate. Most of the excess is storage kept
in flops: the writer's W store of 22 words (7.4k flops), placement's input
FIFO (6.4k), the per-queue placement state (5.5k) and the write tracker
(3.1k), with 5.9k more in ingress. The outline followed the synthesized area
and grew with it.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - run 1
     - RTL freeze (run 8)
     - run 22
   * - synthesized cells
     - about 50,000
     - 132,196
     - 126,182
     - 144,363
   * - synthesized cell area
     - about 9,000 um\ :sup:`2`
     - 19,191 um\ :sup:`2`
     - 21,321 um\ :sup:`2` with scan flops
     - 23,919 um\ :sup:`2` with scan flops
   * - die
     - about 121.4 x 419.8 um
     - 150.28 x 520.56 um
     - 149.094 x 516.240 um
     - 149.094 x 516.240 um
   * - starting utilization
     - 48%
     - 47.99%
     - 47.99%
     - 51.43%
   * - outline
     - fixed at RTL freeze
     - not fixed yet
     - fixed
     - fixed

Planned size
~~~~~~~~~~~~

The statement of work's 50,000 cells was an estimate made before any
synthesis. The planned size is now the synthesized count of the RTL, taken
as the size check of sign-off counts it, without buffers, ties and macros:
132,732 cells for the RTL and synthesis of ``26f95ac`` (run 33), of which
35,847 are flops. Buffers and ties add 14,274, for 147,006 cells in all.
Run 22's RTL (``b095426``) gave 130,537 and run 31's (``c4c1c7a``)
132,405. The rise comes from synthesis keeping the flops that load a
constant 1 (``b9ee02c``, for the rtl check), from the load enables of the
command port's stage registers and the W output register (``e7a5316``),
and from the event counters' next-value registers (``26f95ac``, 286 flops
and their selects). The size check still binds every netlist at
150,000 cells. ``scripts/unit_cells.tcl`` gives the count by unit from a
synthesized netlist, and counts each logic cell in the unit of the nearest
register, clock gate or macro that it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - registers
     - logic
     - both
     - buffers and ties
   * - stream input
     - ``u_ingress.u_rx_in``
     - 407
     - 517
     - 924
     - 24
   * - parser and digests
     - ``u_ingress.u_parser``
     - 6,683
     - 32,503
     - 39,186
     - 5,786
   * - resync
     - ``u_ingress.u_resync``
     - 278
     - 723
     - 1,001
     - 66
   * - ingress, between units
     - ``u_ingress``
     - 0
     - 57
     - 57
     - 12
   * - SGE walker
     - ``u_placement.u_walker``
     - 2,537
     - 36,112
     - 38,649
     - 4,519
   * - descriptor FIFO
     - ``u_walker.u_fifo``
     - 5,111
     - 1,411
     - 6,522
     - 176
   * - per-queue placement state
     - ``u_walker.u_queues``
     - 5,536
     - 995
     - 6,531
     - 120
   * - idle walk
     - ``u_walker.u_idle``
     - 148
     - 652
     - 800
     - 81
   * - command lookup
     - ``u_walker.u_lookup``
     - 178
     - 1,081
     - 1,259
     - 140
   * - writer
     - ``u_placement.u_writer``
     - 618
     - 951
     - 1,569
     - 34
   * - AW queue
     - ``u_writer.u_aw``
     - 611
     - 1,354
     - 1,965
     - 139
   * - rotator and W store
     - ``u_writer.u_wdata``
     - 7,463
     - 9,582
     - 17,045
     - 1,786
   * - write tracker
     - ``u_writer.u_tracker``
     - 3,617
     - 4,478
     - 8,095
     - 521
   * - command port
     - ``u_cmd_port``
     - 1,723
     - 3,859
     - 5,582
     - 398
   * - core registers
     - ``u_regs``
     - 753
     - 2,318
     - 3,071
     - 453
   * - ring node
     - ``u_ring_stop``
     - 180
     - 290
     - 470
     - 19
   * - reset synchronizers
     - ``top``
     - 4
     - 2
     - 6
     - 0
   * - total
     -
     - 35,847
     - 96,885
     - 132,732
     - 14,274

Storage kept in flops holds 21,727 of the registers (the W store, the
descriptor FIFO, the per-queue placement state and the write tracker). The
parser and the walker, whose logic was widened for timing in runs 18 and 22,
hold 68,615 logic cells. 3,965 of the counted cells drive nothing in the
synthesized netlist, and the floorplan stage removes those that feed no
register or port.

The timing changes of runs 18 and 22 and the port-defect fixes grew the
netlist on the frozen core, which now starts at 53.30%. The floorplan check
allows a later netlist up to 6 points above the target on the frozen core,
of the 10 points that it allows placement, so that the rest stays for
repair.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region (from north)
     - contents
   * - north, about 170 um
     - Command table flush with the west core edge, pins east (MY). SGE pool
       as two rows of two facing pairs (MY beside R0, pins into a shared
       channel of at least 8 um), flush with the north and east core edges.
       Command lookup and the walker sit in the channels between them.
   * - middle, the rest (about 158 um)
     - Payload band. ``rx_`` pins on the west edge, input registers and the
       three context regfiles on the west side, then parser, digests,
       rotator and W registers, with the ``axi_w*`` pins on the east edge.
       AW issue sits at the east end under the SGE pool, with the
       ``axi_aw*`` pins.
   * - south, about 90 um
     - Write tracker by the ``axi_b*`` pins, command port and resync by the
       ``cmd_`` and ``rsy_`` pins on the east edge. Ring node, crossings and
       registers by the ``ring_`` and ``scan_`` pins on the south edge.

The north row needs 20.33 + 4 x 16.72 + 2 x 8 = 103 um of the 119 um width,
which leaves about 16 um for the lookup and walker between the table and the
pool. The pool is 2 x 84 + 0.048 = 168.05 um tall, because its south row
stands one M4 track lower. A bank's ``rd_out[0]`` lies 48 nm above its south
edge, and the wire onto it must keep 72 nm from the obstruction of the bank
below, which M4 treats as wide metal. The bus pins (``rx_data``,
``axi_wdata``) stay within the payload band to keep the rotator's wires
short. ``clk`` and ``rst_n`` enter the west edge at mid-height.

Macros are placed only R0 or MY, because their pins are on M4, which runs
horizontally. A row left beside a macro is either absent or at least 14 um
tall, so that it gets taps.

The bank muxes of the SGE pool are held between their banks and the walker.
Timing-driven global placement lets the one-hot bank selects, which fan out
to about 126 muxes each, pull a few muxes far from both ends of their path.
Before timing repair, every first gate after a bank's read data that stands
more than 10 um outside the box of its bank pins and its loads is moved to
the nearest point of that box outside the pool, and repair buffers its wires
again. In run 35 this moved 64 of 784 muxes.

Power grid
----------

Supply enters only from the package's 50 um bump array, whose bumps carry
VDD and VSS alternately. The block sits under two columns of it. With die
width ``W``, the columns are at x = ``W``/2 - 25 um and ``W``/2 + 25 um and
the rows at y = 25 + 50k um, with VDD at the south-west bump. Each bump lands
on a 20 um pad, an assumption that chip integration must confirm. For the
frozen die (149.094 x 516.240 um) the bumps are these, and the pads of the
top row overhang the north edge:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 49.5 um
     - x = 99.5 um
   * - 25, 125, 225, 325, 425, 525
     - VDD
     - VSS
   * - 75, 175, 275, 375, 475
     - VSS
     - VDD

Every M9 strap of a bump's net under its pad is a feed point, at the
strap's centre line and the bump's y, or at the strap's end where the pad
overhangs the die. ``scripts/bump_sources.tcl`` prints them from the
floorplan for the sign-off configuration's ``[power]`` table. The frozen die
has 44 VDD and 38 VSS feed points, which the sign-off configuration lists.

Rails run on M1 and M2, and straps on M5 and M6 carry them up to M7. M8 and
M9 carry power only, as wide, dense meshes. M7 straps stay sparse over the
payload band, where signals need the tracks, except for the pair over the
context register files. Those files are 6 um wide and draw 2 mW each, so
they get M5 straps of their own every 1.08 um. With one M5 strap of a net
across each file and the nearest M7 strap 10 um away, they dropped 3.0% in
run 11, the worst of the block. The 60 mW of the SRAMs sits
mostly in the north region, under the top three rows of bumps.

The statement of work allows 3% static drop on each rail at 1.25 times the
peak-workload power. Static drop is linear in current, so the limit at the
workload's power is 3% / 1.25 = 2.4%, which is 15.1 mV at the slow
corner's 0.63 V. Power and drop are taken at the slow corner (SS, 0.63 V,
100 C). The peak workload is minimum-size data PDUs on all 32 queues with
both digests on and every beat split at an SGE end, with host responses
after a short fixed delay so that the tracker does not throttle the stream.
``+test=peak`` runs it as 64-byte PDUs (32 data bytes) over SGE entries of
2, 28 and 2 bytes. With 32 bytes of header and digests, 64 bytes is the
smallest such PDU that fills whole beats, so every PDU starts a beat and the
one layout splits both of its beats.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - peak-workload power
     - not run yet
   * - static drop, VDD and VSS
     - not run yet

Timing margins
--------------

SGE walk. The walker advances one entry a cycle, so a bank's read data, the
bank mux, the next-link select and the address back to all eight banks close
in one cycle. Of the 853 ps, 25 ps go to uncertainty, 240 ps to the derated
clock-to-output and 55 ps to the derated setup, which leaves 533 ps for three
levels of bank mux, the link select and the wires. With the longest leg in
the pool at about 170 um, about 150 ps were estimated to remain. The
estimate did not hold. Placed without repair in run 1, the walk loop has a
slack of -423 ps, because the bank mux and the range compare sit in series.
The worst slack of run 1 is -587 ps, in the walker's input FIFO read.

The walker therefore keeps the bank data away from most of its logic. Every
read of the pool other than the walk's next link is requested from registers
alone, so the walker claims the port before it knows a piece's size and at
times reads an entry for nothing. When the rest of a beat moves into the next
entry, the entry's two stored flags and a 5-bit compare of its length decide
whether the rest fits, and the new host address is added in its low 12 bits.
An entry that starts in the last 32 bytes of a page takes one cycle more. A
trial placement with these changes still misses setup by 229.4 ps after
repair (1,764 endpoints, -231.1 ns in all), against 267.8 ps in run 3.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
     - total (ns)
   * - SGE pool
     - walker
     - -229.4
     - 1,129
     - -169.2
   * - SGE pool
     - walker FIFO
     - -191.7
     - 79
     - -12.2
   * - walker
     - SGE pool
     - -191.1
     - 78
     - -9.5
   * - walker
     - walker
     - -179.0
     - 44
     - -3.7

That trial left two paths from the bank data, which were then shortened. The
bytes left of a walked entry take one carry-save row and one carry-propagate
adder, because only the entry's start and length arrive late and the offset
comes from a register. The fit decision of a link step joins the walker's
done signal in its last gate. The save registers behind P load in every cycle
that P holds a descriptor, so that only their valid flag waits for the
decision. A read of the cursor entry from C no longer waits for the
table-write snoop, so that the snoop compare stays off the bank address. A
read that a snoop spoils is discarded when its data returns.

The clock tree clocks each ICG about 240 ps ahead of its flops, so that the
gated flops line up with the rest, and every enable path loses that much
against an ideal clock. Every clock-gate enable in the walker therefore comes
from flops through a few gates, and with ideal clocks it must have at least
250 ps of slack. The input FIFO keeps its write pointer and its next
free beat slot one-hot, the slot chosen a cycle ahead, and it writes that
entry and that slot on every push, since both are free when the push does not
need them. The piece register is clocked whenever P holds a descriptor and
the writer can take a piece, because the piece decision comes too late for a
clock gate.

A second trial placement with these changes and ``CREDITS`` at 8 misses
setup by 179.3 ps after repair (1,716 endpoints, -138.4 ns in all) and by
339.6 ps before it. Every ICG enable in the walker has at least 378.4 ps of
slack with ideal clocks, against -166.0 ps in the first trial.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
     - total (ns)
   * - SGE pool
     - walker
     - -179.3
     - 618
     - -61.3
   * - walker
     - SGE pool
     - -153.3
     - 66
     - -5.9
   * - walker
     - walker
     - -135.3
     - 506
     - -43.3
   * - walker
     - walker FIFO
     - -123.7
     - 41
     - -4.6
   * - SGE pool
     - walker FIFO
     - -118.7
     - 12
     - -1.3

The bytes-left adder still takes about 14 levels after the bank mux, so its
carry chain has to be written out as a parallel-prefix adder. The fit
decision still reaches the stage enables of C and T (``c_word`` and
``t_descriptor``), and the host address of a walked entry (a 64-bit add of
the entry's offset) now limits the walker's own paths.

The SRAM clock pins are on the register clock tree, not on a separate macro
tree.

The walker's stage enables no longer wait for P. A skid register K stands
between C and P. C moves on whenever K is empty, into P when P takes a
descriptor in that cycle and into K otherwise, so the enables of T and C,
the FIFO pop and the lookup's head read come from registers. An SGE entry is
kept as it is read, with one carry-save row for each of its tests, and P
finishes those tests with shallow carry trees, so no adder follows the bank
mux. The link step's fit test, the walked entry's tests and the walk loop
select last among finished values, through nets that synthesis keeps, and
the registers that only a header's walk uses no longer wait for the link
step. Whether the header's DATAO is the queue's next offset is decided when P
takes the header and kept as a flag, which takes a 24-bit compare out of the
port claim.

P's table-write snoop is found a cycle ahead. The command lookup gives the
slot of its next write that is not a write-back, and the walker compares it
and the write-back slot with the slots that P will hold and registers the
outcome, because the compare after the write slot register reached the walk
test and every stage register that the walk test enables. The queue number
and the CID are compared apart, since P loads them under different enables.
The per-queue store's read is cut into eight slices, each selected by its
own copy of the queue number, so that no one select drives the whole store
through a buffer tree.

The command port keeps the running start offset of its SGE writes as two
12-bit halves and carries between them a cycle later. It decodes both held
commands before it picks the oldest, and its response queue ranks items and
counts free entries from registers. The tracker reads an answered entry one
cycle after the B response through the registered match, so WRITE_ERROR and
its counter pulse come one cycle later, and it searches for a free entry in
groups of eight. The idle walker compares its target with an entry's end in
one carry chain and steps to the link in every check, keeping the entry it
read for the table write. The command lookup registers the FIFO pop on its
own, checks the snooped and the stored command words apart, and compares the
PDU end with the command length in 12-bit halves.

The parser keeps its stages and its bypass paths. The locate stage selects
the forwarded queue state with several copies of the match flops and works
out the split and check flags for every source state at once, so the take
decision no longer waits for the select. The header is rotated in two
one-hot steps, and its digest is reduced in four parts of at most 32 inputs
a bit, which the check stage compares from three copies of the sum. Byte
counts are compared and subtracted through a prefix borrow tree. The data
digest combine advances each source on its own and selects once, resync
requests wait in a register beside the check stage, and the input stage
tests its credits against precomputed offsets. None of these changes moves
a result by a cycle.

The walker's paths through the SGE pool were then cut by finding late
decisions last. P's next state is worked out twice from early terms, once
for a link step whose rest of the pass fits the next entry and once for every
other case, and the fit test, which comes from the bank data, picks between
them in front of each flop. The test is made four times, each from its own
copy of the bank select flops and for a quarter of P's registers, so that no
one test drives all of them. A walked piece's offset, bytes left, lane and
count are found for each of its three possible ends (the pass, the entry's
end and the page's end) before the entry tests pick one. The entry's sums end
in 27-bit prefix trees, and the host address adds only its low 24 bits and
steps the high 40 bits by the carry. P's walk loop, port claim and walk
finish are found for each outcome of the entry tests and picked by them last,
and the arriving entry is picked last into K's and P's entry registers. Each
pair of banks that faces a pin channel has its own link mux, port select and
bank select flops, so each address drives two banks rather than eight.

The parser's locate stage loads its nine fit limits with each pass, so its
count compares start from flops. The compares behind the split and check
flags, the region subtracts, the context sequence compare, the rotate
stage's length decisions and each header digest sum bit are trees whose
levels synthesis keeps. Each forwarded state gives the locate stage's fast
copies their count bits from a copy register, the older state has a whole
copy of its own for them, and stage 4 keeps a second copy of the parse state
for the state array, stage 5 and the older state. The input stage decodes
the head select from each source's own queue register. The walker FIFO finds
its next free slot both with and without the offered slot and lets the push
pick, and the idle walker loads its start registers in every idle cycle.
None of these changes moves a result by a cycle either, and every bench
figure stayed as it was.

After placement the flow repairs setup twice. The first call stalls on a few
endpoints until its pass limit, and a second call starts again from those
left. With both, the design of ``b095426`` meets setup at SS after placement
repair with 19.4 ps to spare (run 22), against -108.3 ps in run 19. The worst
path runs from the walked entry's test row into an SGE bank's write enable.

Teardown compare. All tracker entries are compared with the slot in one
cycle. The slot is registered before the compare and the match vector after
it, so ``td_slot_busy`` may lag ``td_check`` by up to 3 cycles.

Context bypass. A beat may follow a beat of the same queue in the next cycle.
Each context field is written back at the stage that updates it, snooped by
the younger beats of the same queue and forwarded to the next one, so each
beat sees the newest value.

Digest. The CRC of the beat alone is computed without the queue's partial
digest, which is advanced by the byte count and combined in the last stage.
Only the combine is in the per-queue loop. When the data range wraps past the
end of the 32-byte window, the advance of its first part is folded into that
part's own reduction, so that two reductions never sit in series. It costs
about 1,300 cells. The header digest is split the same way between the rotate
and check stages, as Pipeline and latency describes.

Port budgets count from the mean clock arrival at the port registers. Every
output comes straight from a flop, and each input goes straight into one,
except that a ready input may drive the enables of its channel's two-entry
output buffer. What is left inside the block after the outside budget and
the setup uncertainty must hold the flop and its wire to the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside budget
     - left inside
   * - ``rx_``
     - west
     - 340 ps
     - 488 ps
   * - ``axi_``, ``cmd_``
     - east
     - 385 ps
     - 443 ps
   * - ``rsy_``
     - east
     - 465 ps
     - 363 ps
   * - ``ring_``
     - south
     - 2.5 ns of 5 ns
     - 2,475 ps
   * - every port in ``shift``
     - all
     - 2.5 ns of 10 ns
     - 7,475 ps

Each interface keeps at least 360 ps inside. The resync budget is the
largest because the firmware queue sits across the die. Inputs are driven
by ``BUFx2_ASAP7_75t_L`` and outputs load 5 fF.

Protocol models
===============

Two Murphi models check the rules that the engine exists to keep: who may
write a host buffer, in what order answers come, and that nothing waits
forever. The message model follows the messages between the queue manager,
the engine, the host and the firmware. The pipeline model follows placement
cycle by cycle, from the queue context read to the write tracker. Both run at
the smallest sizes at which requests collide, and both are checked with Rumur.
They are not part of CI.

Message model
-------------

``model/messages.m`` treats each unit's step as one atomic action and lets
the actions of the queue manager, the stream, the engine, the host and the
firmware interleave in every order. The queue manager sets up the queue and
its commands, tears them down and takes every response. The stream sends
two-beat PDUs for any slot and generation, and it can skip bytes once per run,
which starts a resync. Ingress pushes descriptors into the placement FIFO.
Placement looks up the slot, keeps the queue's current slot and in-PDU bit,
and issues bursts through the tracker, the AW queue and the W channel. The
host takes AW and W in either order and answers the bursts in any order,
OKAY or error. The firmware answers each resync request with a confirmation
or a rejection, late enough to be stale. A core reset can come at any time.

Every message is checked where it arrives. The queue manager fails the run
on a TEARDOWN_DONE that it did not ask for, and on a WRITE_ERROR for a
command that is no longer live.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
   * - queues
     - 1
   * - command slots (symmetric)
     - 2
   * - generations
     - 2
   * - tracker entries (symmetric)
     - 2
   * - descriptor FIFO
     - 2 passes, one PDU of two beats
   * - response queue
     - 1 entry
   * - resync sequence numbers (symmetric)
     - 2
   * - losses of stream position
     - 1 per run

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - no burst is in flight for a buffer that the queue manager has taken back
     - invariant, and assertions at the W beat and at the B response
   * - a queue is in sync only at a true PDU boundary, so a confirmation is
       applied only to the request it answers
     - invariant
   * - the AW and W queues hold only entries that are still in flight
     - invariant
   * - from every state the engine can return to idle: every teardown
       answered, the tracker empty and a lost queue back in sync
     - liveness
   * - no state is left without a step
     - Rumur deadlock check (stuck)

The run has two start states. The first has core resets and a host that
takes AW at any time, which covers every other host, and checks the
invariants. The second has no resets and a host that holds AWREADY until it
has the burst's WLAST. It checks liveness, because a reset always returns
the engine to idle and would hide any deadlock.

The model leaves out the following:

* More than one queue, and PDUs of any length other than two beats.
* SGE lists, cursors and addresses, which the pipeline model covers.
* A setup of a slot that holds a live command. The queue manager tears a
  command down before it reuses the slot.
* The CID of DATA_DIGEST_ERROR and NOT_PLACED events, which the queue manager
  must accept for any command.
* A second loss of position in one run, and a reset during the
  initialization that follows a reset.

Pipeline model
--------------

``model/pipeline.m`` is synchronous. Each rule is one clock cycle, and its
parameters are the stream's beat, the host's B response and the queue
manager's command for that cycle. Within a cycle the units are evaluated from
the host back to the stream, so that a unit sees the space freed below it in
the same cycle.

Ingress has three stages after the input register. Stage 1 reads the queue
context, stage 2 locates the header and writes back the PDU position, and
stage 3 writes back the partial digest and pushes the beat's passes into the
FIFO. A context value is tracked only as newest or stale. Each write-back
reaches the register file through a write register, so a read sees it two
edges later. Stage 1 therefore takes the write register's value as well as
the write-backs of older beats in the same cycle.

Placement has a lookup stage, which reads the command table in a cycle
without a table write, and a walker stage P. P checks the table word, walks
the SGE list one entry a cycle from the command's cursor and emits one piece
a cycle into the piece register. The table has one port. Writes take it in
the order cursor write-back, teardown, setup, idle-cycle walk, and every
write is snooped by the lookup stage and by P while it locates. The writer
gives each piece a tracker entry and a burst of its own. The host takes each
W beat as soon as it is offered and the AW in or after the cycle of its
WLAST, and it chooses the cycle of each B response. A teardown takes effect
at its table write, which also drops the slot's PDU in progress and cancels
its walk. It is answered once the slot's bursts are gone from the piece
register and the tracker, as seen through a compare delayed by one cycle.

Activity comes in episodes of at most 2 PDUs and 2 commands. A new episode
starts whenever the engine is idle, and the command table, the cursors and
the buffers carry over. The stream sends PDUs only for live commands and in
DATAO order, and a one-unit PDU of slot 0 may skip ahead so that the walk
passes its bound. Offsets count in units of half a beat.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
   * - queues
     - 2
   * - command slots
     - 2, on one queue or one on each queue (two start states)
   * - SGE lists
     - four entries of 1 unit for slot 0, entries of 2 and 1 units for slot 1
   * - inline walk bound
     - 1 entry, scaled down from 3 so that a four-entry list passes it
   * - generations
     - 2
   * - credits
     - 2
   * - descriptor FIFO
     - 4 passes, two for each credit
   * - tracker entries
     - 2
   * - teardown compare delay
     - 1 cycle
   * - PDUs and commands per episode
     - 2 and 2

.. list-table:: Properties
   :header-rows: 1

   * - property
     - check
   * - each beat uses the newest PDU position and partial digest of its queue
     - assertion at the stage that uses each field
   * - each lookup uses the current table word and the cursor of the
       sequential reference
     - assertion in P
   * - a PDU is placed, or reported with the reason, as the sequential
       reference gives from the table and the reference cursor
     - assertion in P
   * - each piece lies at the reference offset in the SGE entry that holds it,
       and a PDU ends at its last byte
     - assertions on every piece
   * - the idle-cycle walk stops at the entry that holds DATAO plus DATAL
     - assertion at its table write
   * - no burst is in flight for a buffer after its TEARDOWN_DONE
     - invariant, and assertions at the tracker and the W beat
   * - every credit is held by exactly one beat, and the FIFO never overflows
     - invariant and assertion
   * - a busy tracker can always drain
     - invariant

Rumur's own deadlock check is off for this model, because the clock rule
always fires. A stuck engine shows instead as a tracker that the host can
neither take from nor answer.

The model leaves out the following:

* Resync, aborts, queue setup and core reset, which the message model covers.
* Burst merging, 512-byte and 4 KiB splits and the byte rotator. One piece is
  one burst.
* CID[15:10], ``CONTROL.PLACE_ENABLE`` and REJECTED messages.
* SGE writes (the lists are fixed) and the response queue.
* PDUs of one command out of DATAO order.
* A full descriptor FIFO, which the episode size does not reach. The model
  therefore neither confirms nor refutes the FIFO sizing in Specification,
  Credits and input FIFO.

Running the models
------------------

You need Rumur from the Debian package (``apt-get install -y rumur``). Run
``make model`` at the top, or ``make -C model`` directly. The Makefile
generates each verifier with Rumur, compiles it with ``-O2 -mcx16`` and runs
it on 12 threads (``THREADS``). It then builds a copy of each model with one
rule broken, through the ``BROKEN`` constant, and requires each copy to fail
with its expected message. Logs and traces go to ``build/model/``. The
targets ``check`` and ``broken`` run the two halves alone.

.. list-table:: Results (12 threads, measured while other jobs loaded the
   machine)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 5,038,086
     - 44,201,858
     - 102 s
     - no error
   * - pipeline
     - 64,751,320
     - 104,811,856
     - 116 s
     - no error

The state space of the message model is explored in 18 s. The liveness pass
after it runs on one thread and takes the rest. The broken copies run on one
thread, so that each repeats the trace listed below. The whole target, with
the compiles and the eight broken copies, took 5 min 50 s.

Counterexamples
---------------

Each trace below is a bench case. The first two rows were found against the
wording of the specification. The others come from rules broken on purpose,
which shows that each check can fail.

.. list-table::
   :header-rows: 1

   * - case
     - trace
     - bench case
   * - ``messages-4``: ready raised before RESET_DONE leaves the port
     - After a core reset the engine takes a COMMAND_SETUP before RESET_DONE
       reaches the queue manager. RESET_DONE then voids that command in the
       queue manager's view, and the buffer is reused while the engine places
       the slot's next PDU into it. A TEARDOWN held on ``cmd_`` across the
       reset gives an unexpected TEARDOWN_DONE in the same way.
     - core reset followed at once by a setup, and by a teardown held across
       it. ``cmd_ready`` must stay low until RESET_DONE is taken.
   * - DATA_DIGEST_ERROR for a dead command
     - After the queue setup the stream sends a PDU for a slot that was never
       set up, and its data digest fails. The event names a CID that the
       queue manager does not own. The same happens after TEARDOWN_DONE.
     - the bench's queue manager accepts DATA_DIGEST_ERROR and NOT_PLACED
       for any CID.
   * - ``messages-1``, ``pipeline-1``: TEARDOWN_DONE without waiting for the
       tracker
     - Setup, one PDU placed, teardown while its burst waits for its B
       response. The answer comes first and the burst is still in flight.
     - teardown with B responses held back. No W beat or B response of the
       slot after TEARDOWN_DONE.
   * - ``messages-2``: confirmation applied without comparing the sequence
     - A false candidate is sent and its tracked header fails, so its
       rejection is still in flight. A true candidate follows and takes that
       rejection. Its own confirmation then arrives after a newer false
       candidate, which takes it and is synchronized at a false boundary.
     - resync with a stale rejection and a stale confirmation in flight. Both
       are dropped and counted in ``CONFIRMATIONS_DROPPED``.
   * - ``messages-3``, ``pipeline-4``: W waits for ``axi_awready``
     - The host holds AWREADY until WLAST, so a burst's AW waits for its W
       and its W for its AW. In the message model two such bursts fill the
       tracker, and the stream and a teardown behind them stop.
     - host that holds AWREADY until WLAST, with a full tracker.
   * - ``pipeline-2``: no copy of the context write register at stage 1
     - Two header beats of one queue are accepted two cycles apart. The second
       reads the context in the cycle that the first beat's write is
       presented to the register file and gets the old value.
     - back-to-back and one-apart beats of one queue, digests on. Every header
       is located and every digest matches.
   * - ``pipeline-3``: cursor write-back not snooped
     - A PDU ends exactly at the end of its command's first SGE entry. The
       next PDU of the command, two cycles behind it, reads the table before
       the new cursor is written and would walk from the old entry.
     - two PDUs of one command back to back, the first ending at an entry
       end. The second is placed from the new cursor.

Decisions
---------

Writing the models needed these rules, which the specification leaves open
or states loosely. The models assume them, and the testbench should hold the
RTL to them.

* ``cmd_ready`` stays low after a core reset until RESET_DONE has been taken
  on ``cmd_rsp_``. Without this rule the queue manager, which learns of the
  reset only from RESET_DONE, cannot tell whether a held command was taken
  before the reset or after it (``messages-4``). Interface, Resets, now
  states the rule.
* The WRITE_ERROR of a burst enters the response queue before the
  TEARDOWN_DONE that waits for that burst, so the queue manager never sees a
  write error for a command it has taken back.
* DATA_DIGEST_ERROR and NOT_PLACED carry the CID of the received header, so
  they may name a command that was never set up or has been torn down.
* A queue manager that wants a buffer back tears the command down. A setup
  that replaces a live command gives no point after which the old buffer is
  free.
* Context fields written back at different stages sit in different register
  file macros, since each macro has one write port. Stage 1 also takes the
  value in the write register, because "snooped by the younger beats" covers
  only beats already past the read (``pipeline-2``).
* The command table grants its port to the cursor write-back, then teardown,
  setup and the idle-cycle walk. Lookup reads take the cycles without a
  write, and every write is snooped by lookups in flight. A lookup that has
  started its walk starts again from the new cursor (``pipeline-3``).
* After a placed PDU a command's cursor is the entry that holds the PDU's
  last byte, and the idle-cycle walk moves it to the entry that holds DATAO
  plus DATAL, or to the list's last entry. When a PDU ends exactly at an
  entry's end, the pipeline model instead moves the cursor on to the next
  entry, as the walk would.
* A setup write, like a teardown write, drops the slot's PDU in progress and
  cancels its walk.
* The idle-cycle walk advances only in cycles when P is empty, and writes the
  cursor at the lowest table priority.
* The descriptor FIFO holds two passes for each credit. The specification
  derives CREDITS plus 8 for CREDITS of 8, and that sum is too small for any
  larger CREDITS unless placement holds credits back.

Verification plan
=================

``sikkim_ddp`` is verified at its ports against Interface. The reference
model and the self-checking testbench are written from the specification
before the RTL, and the testbench by an engineer other than the RTL's
author. Two Murphi models check the message rules and the placement pipeline
before the RTL of the units they cover. Sign-off runs the testbench on the
RTL and on both netlists and measures coverage and mutants. The project's
own scripts cover scan, unknowns after reset and the size targets.

Reference model
---------------

The reference model is an untimed model of the engine written from
Interface. For the stimulus of a run (stream beats, command messages,
confirmations, host responses and ring accesses) it gives the final host
memory image, every response and event, every resync request and the
counters. It leaves free what Interface leaves free, such as burst
boundaries, the order of B responses and the outcome of a ring access that
meets a core reset. It does not track which resync requests the engine
holds for the port, so a request that a newer candidate of its queue
replaces may still be seen, and ``RESYNC_REQUESTS`` is judged by the
requests seen. A step of ``+test=resync`` checks the replacement where it
is certain.

Testbench
---------

The testbench instantiates ``sikkim_ddp`` alone and drives it through models
of the offload engine, the queue manager, the firmware, the host memory and
the ring master. The host model follows the integration rule on resets and
can hold ``axi_awready`` until WLAST, hold it until WVALID, insert
``axi_wready`` gaps and return B responses out of order after a set delay.

Every run checks these rules and fails on the first miss:

* Every byte written lies in a live command's buffer, at the address and
  with the value that the model gives, and no other byte is written.
* No byte of a slot is written after its TEARDOWN_DONE.
* No W beat is duplicated or lost, every burst keeps the rules of Interface,
  Writes, and IDs are unique among bursts not yet answered.
* Ready and valid outputs stay low in reset, and an output stays unchanged
  while it is valid and not taken.
* Responses, events, resync requests and counters match the model.

Every run that places data measures the header-to-address latency of each
PDU, fails a PDU later than the bound of Interface, Writes, and prints the
worst as ``FIGURE header_latency_cycles``. Each run prints
its progress, ends with ``BENCH PASS`` or ``BENCH FAIL`` and stops on a
watchdog. Test inputs that the project writes are kept in ``tests/cases``.

Runs
~~~~

The runs are selected with ``+test=`` and listed in ``design.json``.
``+test=sustained`` is the only run that prints ``FIGURE stream_gbps``.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - run
     - stimulus
     - covers
   * - ``+test=sustained``
     - 32 queues in runs of 16 to 46 beats, PDUs of 4 and 8 KiB over 4 KiB
       SGEs, a quarter of them unaligned, the stream offered at full rate, B
       responses after 762 cycles
     - R3, R8
   * - ``+test=peak``
     - the peak workload of Specification, Power grid: 64-byte PDUs on 32
       queues with both digests, SGEs of 2, 28 and 2 bytes so that every beat
       splits, B responses after 24 cycles. All 64 commands are set up first
       and the traffic runs as one round, from the first accepted beat to the
       last AW handshake, which are printed as ``FIGURE
       peak_traffic_start_ns`` and ``FIGURE peak_traffic_end_ns`` and give
       the power window.
     - R9, R16
   * - ``+test=interleave``
     - queues interleaved beat by beat with beats of 1 to 32 bytes and in
       runs, three commands on each queue, two commands alternating with PDUs
       of 1 to 8 bytes, back-to-back small PDUs with digests, headers at
       byte 4, sequence wrap, PDU types that are skipped, two queues beat by
       beat with 8-, 12- and 16-byte PDUs of another type after each data PDU,
       and for header latency PDUs of 1 to 40 bytes with one to three 8- to
       12-byte PDUs of another type between them
     - R1, R2, R9, R15, R24
   * - ``+test=walks``
     - commands A, B, C and A again on one queue with 8 KiB PDUs over 4 KiB
       SGEs, 0 to 3 inline steps, 5 steps (reason 4, then the idle-cycle walk
       and the next PDU placed), reasons 8, 6, 3 and 7, PDUs that run past
       the end of a short list, including one whose first data beat holds the
       list end, lookups of another queue and setups during an idle-cycle
       walk, a resume after resync that needs a long walk, bursts of
       ``BURST_MAX``, and for header latency one-byte PDUs 48 bytes apart over
       16-byte entries, in four rounds each after the teardowns of the
       last, a 4 KiB PDU followed by 40 two-byte PDUs across an entry end
       that each walk 3 entries, and a header behind full beats over
       one-byte entries after a 4 KiB entry, SGE writes of a new list while
       the lookups of another queue each walk three entries inline, both
       lists in one SGE bank, and with COMMAND_SETUP messages offered back
       to back on ``cmd_``, two commands taking turns with 2-byte PDUs that
       each walk 3 entries from a written-back cursor and a third walked in
       idle cycles, and the header behind one-byte entries with setups of
       its queue back to back from 1 to 4 beats before its beat or one
       after each of the 4 beats before it. Each round of 2-byte PDUs after
       a 4 KiB PDU fails when its worst header latency is above 61 cycles,
       and the worst round is printed as ``FIGURE walk_latency_cycles``.
     - R4, R15
   * - ``+test=teardown``
     - teardown of an idle slot, teardown mid-PDU with the queue paused,
       CID 0x0045 torn down and its slot reused for 0x0085 so that the late
       PDU gives reason 2, teardown mid-PDU 0 to 7 cycles after the queue's
       last beat, teardown during an idle-cycle walk, two setups of one slot,
       setups and teardowns landing 0 to 15 cycles after a PDU whose reason
       (1, 2, 3, 5 or 7) they do not change, CID[15:10] set (reason 5 and
       REJECTED 2), PDUs accepted in full behind a held AW channel and then
       torn down, a command replaced while two of its PDUs wait behind a held
       AW channel, teardown mid-PDU while the queue's stream still arrives
       beat by beat beside a second queue
     - R5, R13, R14
   * - ``+test=errors``
     - flipped data bytes and data digests, SLVERR and DECERR responses on
       commands whose generations set every bit of CID[9:6], error
       responses through all 64 tracker entries with B responses held for
       1,200 cycles, header digest and HLEN errors, a PDO of the other
       digest setting with a matching PLEN and header digest, REJECTED 1
       and 3 (an SGE_WRITE of length 0 among them), the response queue held
       full, and a TEARDOWN, COMMAND_SETUP or QUEUE_SETUP taken behind a
       REJECTED answer that waits for room, after which the beats of two
       queues must all be taken within 1,000 cycles while ``cmd_rsp_ready``
       stays low
     - R6
   * - ``+test=host``
     - ``axi_awready`` held until WLAST and until WVALID, random ready
       inputs, B responses out of order after 30 to 500 cycles, a stray B
       response
     - R7, R8
   * - ``+test=resync``
     - early, late, duplicate, stale and rejecting confirmations, sequence
       gaps, a gap whose first beat holds a whole candidate, requests of
       three queues held back by ``rsy_req_ready``, a candidate on each of
       the 32 queues with ``rsy_req_ready`` low for 2,000 cycles, a false
       candidate with a 1 GiB PLEN, a header across two beats, a hunt past a
       header of another PDU type, a queue setup that ends a resync, a beat
       or a confirmation 0 to 3 cycles after a queue setup, candidates split
       across beats of 16, 20 and 32 bytes after a gap, a gap's beat that
       ends inside a header, which is not tried, gaps that cut 1 to 4
       bytes of a data digest, a newer candidate that replaces a request
       held behind the two requests of other queues, a failed header whose
       next beat ends inside the candidate, also behind a header at lane 11
       whose PLEN and DATAL disagree, headers with a bad digest, PLEN or
       HLEN whose queue's next beat has gone ahead of the check, holding
       data or a whole candidate at lane 0, behind a lane 0 header that
       fills its beat and behind one that started in the beat before, two
       and three failed headers in a row, a failed header among
       back-to-back 1-byte PDUs whose beat holds the start of the next
       header, a lane 0 header whose DATAL runs 1,024 bytes past its PLEN
       with the candidate 0 to 3 idle cycles behind the data beat that went
       ahead of it, with the counters of each step
     - R17
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic with a teardown pending and a ring read
       in flight, accesses during the reset and the initialization, transfers
       in the first cycle after each ready rises, with ``cmd_ready`` rising
       only after RESET_DONE is taken, a second reset while W bursts are
       under way
     - R10
   * - ``+test=ring``
     - every register and counter, read-only and unknown addresses, counter
       clears, 2-cycle pass-through, ``ring_rst_n`` alone in mid-access, an
       access in the first ring cycle after release, ``rst_n`` 0 to 3 ring
       cycles after a read reaches the node
     - ring reset
   * - ``+test=pdu_sizes``
     - back-to-back PDUs of DATAL 1, 4, 8, 16, 40, 72, 1,000 and 4,000 on
       one queue without digests, 64,000 bytes of stream (headers included)
       for each DATAL in SGE entries of 1 MiB, full beats at every edge, B
       responses 1 to 4 cycles after each burst. The rate between the edges
       that take 10% and 90% of each DATAL's stream is printed, and the run
       fails for each DATAL taken below the port's 200 Gb/s. The worst rate
       is printed as ``FIGURE pdu_sizes_worst_gbps`` for the sign-off goal.
     - R3

The R numbers refer to Design review. R11 is covered by the power and drop
checks of sign-off at the slow corner, and R12 by the cell-count script.

Sign-off checks
---------------

``signoff run signoff/sikkim_ddp.toml`` runs the testbench and the checks
built on it. CI runs ``--only lock,design,bench,mutants,coverage`` on every
landing. The results below are from a run of
``signoff run --only lock,design,bench,mutants,coverage`` at commit
``862eae0``, which has the burst-end rules of review row R24 on the RTL of
run 22 (``b095426``), and in which design, bench, mutants and coverage
passed. Earlier results are named with their commits.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - check
     - bar
     - result at ``862eae0``
   * - bench, on RTL
     - every run passes
     - all ten runs pass, in 23.8 s together
   * - gate-level simulation
     - every run passes on the synthesized and the final netlist, from three
       random starts and from all ones
     - on run 12's netlists (RTL ``88d385b``, one iteration of detailed
       routing), the synthesized netlist fails only from all ones and the
       final netlist from the three random starts and from all ones, each
       only at the ring reset of review row R23; on run 11's, every run
       passed from the first start; run 22's synthesized netlist
       (``b095426``) passes every run from every start, and it has no final
       netlist yet
   * - coverage
     - 90% of lines and of branches over all runs
     - 99.3% of lines (2,474 of 2,492) and 98.8% of branches (1,008 of
       1,020), as at ``b095426``; 99.5% and 99.1% at ``88d385b``
   * - mutants
     - 26 of 30 caught over all modules, 14 of 20 in control logic
     - 26 of 30 over all modules and 18 of 20 in control logic, with one
       more proved equivalent, and the survivors 3, 4, 5, 25, 91 and 100 of
       ``b095426``; at ``344fe9e``, after the timing changes of run 18, 26
       of 30 and 13 of 20, a miss
   * - ``bench_stream_gbps``
     - at least 200
     - 228.9
   * - ``bench_max_header_latency_cycles``
     - at most 14
     - 24, a miss (13 in ``+test=sustained``)

The worst header latency is 24 cycles in ``+test=interleave``, 23 in
``+test=walks`` and 21 in ``+test=peak``. It misses the target of 14 cycles
and is open. The interleave step with 8- and 12-byte PDUs of another type
raised that run's figure from 20 to 24 cycles. With the RTL of run 18 it is
23 in ``+test=walks``, 21 in ``+test=peak`` and 20 in ``+test=interleave``,
and coverage is 99.2% of lines and 98.5% of branches (``344fe9e``).

Mutants after the port-defect fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``33d3b36`` the check catches 26 of 30 mutants over all modules and 14
of 20 in control logic, with one more proved equivalent. Two ``+test=resync``
steps catch the hunt's survivors. A header that fails its digest ends its
PDU inside the next beat, where a candidate starts at lane 16 and runs into
the beat after, which catches the across flag held at 0. A candidate at lane
31 behind a decoy header at lane 11, whose PLEN and DATAL disagree, catches
the length prefilter held open. Each was applied by hand to a copy of the
RTL and failed the run, and the run passes on the unchanged RTL.

These survivors stand, and no bench step judges them:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mutant
     - why no run sees it
   * - 3
     - shows only in a piece that crosses a 4 KiB page, and the walker cuts
       every piece at a page end (reasoned, not simulated)
   * - 29
     - the wrong page end, seen in a debug run, only adds a split at a word
       end, so every host write is unchanged
   * - 4
     - a hunt data bit in the header-length select, not analysed
   * - 25
     - releases the core reset one edge early, and Interface gives no exact
       count (reasoned, not simulated)
   * - 91
     - writes a credit side store entry that is not yet in use (reasoned,
       not simulated)
   * - 99, 101, 107
     - move only where a burst ends or when it leaves, which Interface,
       Writes leaves free (reasoned, not simulated)
   * - 103
     - the walker's drop of the PDU in its last stage at a teardown; in the
       240 setup and teardown writes of ``+test=teardown`` that stage never
       held a descriptor of the slot, which the lookup's stream order may
       make unreachable, not proven

Mutants after the timing changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing changes merged for run 18 moved the draw. At ``c0153d3`` the
check caught 25 of 30 over all modules and 13 of 20 in control logic, with
new survivors in the idle walker's end sum, the parser's length select, the
walker's page carry, the credit side store, the walker FIFO's data flag and
the stop flag of a walked piece. Two steps of ``+test=walks`` now catch the
first two. An idle walk to a target on the last byte of an odd-length entry
(entries of 257 bytes, a PDU at DATAO 1,100 with DATAL 184 that fails reason
4, then the next PDU at DATAO 1,284) fails with the end-sum mutant, which
walks one entry too far and gives reason 8. A 131,075-byte PDU whose header
starts at lane 17 fails with the length-select mutant, which breaks the
header's length check. Each was applied by hand to a copy of the RTL and
failed the run, and both runs pass on the unchanged RTL. At ``344fe9e`` the
check catches 26 of 30 over all modules, which passes, and 13 of 20 in
control logic, one short of the bar, and the change of run 19
(``3252639``) leaves the same survivors. At ``b095426`` control logic
reached 18 of 20 with a check of where bursts end that the bench no longer
makes (see `Burst ends`_).

The check is run on a copy whose bench leaves out ``+test=pdu_sizes``,
which fails. At ``102f7e0`` it catches 26 of 30 mutants over all modules and
15 of 20 in control logic, with one more proved equivalent. At ``bb5b3cb``
the same configuration gives coverage of 99.0% of lines and 98.3% of
branches. The ``+test=walks`` step of SGE writes during inline walks in one
bank catches mutant 93. Survivors 91, 99, 101, 103 and 107 stand for the
reasons given in the table above.

Mutant 105 sets ``c2h`` instead of clearing it in the state that a late
squashed beat forwards to the locate stage. A hunting queue with ``c2h`` set
is taken to be finishing a candidate header, so a beat of the queue that
reads this state in the next cycle does not hunt. It walks on by the DATAL
of the failed header instead, which the squashed beat still carries. When
that DATAL is right, the walk reaches the same candidate as the hunt (found
by reading the RTL, not simulated), so the ``+test=resync`` steps that catch
the mutant use a lane 0 header whose DATAL is 1,024 bytes more than its PLEN
gives. Its next beat holds data only and goes ahead of the check, and the
candidate at lane 0 of the beat after is offered 0 to 3 idle cycles later,
because the cycle in which the locate stage takes that beat depends on the
parser's timing. With the mutant applied by hand to a copy of the RTL, the step with
one idle cycle fails with ``resync request for queue 29 at sequence
0xff19bd11, expected 0xff19b911``, 1,024 bytes late, and the run passes on
the unchanged RTL.

Survivor 4 lets the carry of the walker's page offset sum pass bit 3 when
both terms are zero, so the offset reads 16 too high. It matters only for
the first piece of a PDU that the walker finds by walking, and can only cut
a piece early. A copy of the RTL with the mutant and a command whose first
PDU starts 7 bytes below a page end sent one 8-byte piece across the page
end instead of a 7-byte and a 1-byte piece, and the writer split the burst
at its 512-byte boundary as for every burst, so every AW and W transfer of
that step was unchanged and the run passed.

Survivor 91 writes the credit side store at its write pointer in every
cycle, not only when a descriptor is credited. Each entry of the 16-entry
store holds at least one of the 8 credits, so the entry at the write pointer
is always free. With the mutant and a monitor, the store held at most 8
entries in each of the ten runs, and every run passed. No stimulus can fill
the store, so the mutant changes no output, although the check could not
prove it within its time.

Survivor 103 hides the data of one walker FIFO entry from the search for
more data of the queue, the same kind as the later-data survivors 99 and
109. Survivor 108 inverts the PDU-end term of the stop flag of a walked
piece, so the burst that ends the PDU is left open until the next PDU's
first piece or the time-out, and only its AW moves. A step with one-piece
first PDUs of four new commands, each followed by its next PDU, passed with
the mutant on. Each of these changes only where a burst ends or when its AW
leaves, which Interface leaves free, so no bench check judges them.

Of the eight mutants that survived at ``3bd43ac``, four are caught by
bench steps added since: a hunt past a header of another PDU type at byte 4
(``+test=resync``), a first burst that ends on a word end before a sequence
gap and a response queue held full at a second wrap position
(``+test=errors``), and a setup repeated while its PDU is looked up
(``+test=teardown``). A later survivor in the parser's PDO check is caught
by a header whose PDO belongs to the other digest setting while its PLEN
and header digest agree (``+test=errors``).

The draw at ``88d385b`` adds survivor 30, which inverts bit 0 of the
generation kept by tracker entry 58. It changes the CID of a WRITE_ERROR
event only for an error response to a burst held in that entry, and no
error response of ``+test=errors`` fell on entry 58. The last step of
``+test=errors`` now holds every B response for 1,200 cycles, so the tracker
fills, and answers every burst with SLVERR or DECERR. Its commands on queues
20 to 27 have generations 1 to 8, and the reference model checks the CID of
each WRITE_ERROR event. The step fails the run unless error responses reach
all 64 tracker entries. With a B delay of 100 cycles this check was seen to
fail with ``error responses reached 19 of the 64 tracker entries``. With
survivor 30 applied by hand to a copy of the RTL, the run fails with
``unexpected event kind 4 queue 24 CID 0x012a reason 3 info 0x340cdb58``,
and it passes on the unchanged RTL. The mutants check of sign-off in CI at
``799f27e`` no longer lists survivor 30.

The walker unit bench's case ``slot_reuse_at_cursor`` passed also on RTL
whose setup no longer drops the queue's ownership of the slot, because the
teardown that followed the setup overtook the new command's PDU, which was
then not placed. The case now waits for that PDU to be placed before the
teardown, and sends a PDU of the torn-down slot afterwards, which is not
placed (reason 1). On a copy of the RTL without the drop at a setup
(``KIND_SETUP`` taken out of ``drop_write`` in ``ddp_sge_walker``), the new
command continues in the old command's list with the old generation, and the
case fails with ``piece queue 30 slot 795 generation 0 addr 00000001500000c8
lane 8 count 24 first 1 stop 0, expected queue 30 slot 795 generation 1 addr
00000001600000c8 lane 8 count 24 first 1 stop 0``. It passes on the
unchanged RTL.

The walker also drops the ownership while the queue's state is in flight: in
P, in the save register and at the load into P. A copy of the RTL without
any one of these three passed the earlier walker bench and all ten bench runs.
The new walker case ``slot_reuse_racing_pdu`` sets the slot up again 0 to 15
cycles after the first piece of its PDU, once with beats back to back and
once with two idle cycles between beats, and then sends the new command's
PDU at the old cursor. It fails on each of the three copies (for the load
into P with ``piece queue 29 slot 756 generation 10 addr 000000019a001f78``
where generation 11 at ``000000019b001f78`` is expected) and passes on the
unchanged RTL.

Eight mutants survive at ``29d4cc2``. Each was applied by hand to a copy of
the RTL and run against the ten bench runs, and every AW, W, B, command
response and resync request transfer was compared with those of the
unchanged RTL. Every run passes with each of them. Note that the stimulus
follows the engine's ready outputs, so once a mutant moves a transfer by a
cycle the rest of that run's traffic differs, and from there only the
bench's own checks apply. None of the eight was seen to change a behaviour
that Interface specifies, though for the parse count below this is not
proven.

Three survive in the walker's search for more data of the queue behind the
beat in P, which decides whether a burst may wait for the queue's next
piece. The first counts one FIFO entry of the queue as more data even when
it holds none. Behind a piece that ends inside a PDU and inside an SGE, the
entries of the queue without data are queue setups, confirmations and abort
passes, as far as the RTL shows. An abort cancels the wait anyway, and after
the others the queue's next data starts a new PDU, which opens its own
burst. The wrongly held burst therefore only issues its AW later, at most
at the 32-cycle time-out. With this mutant every transfer of the ten runs
is the same, cycle for cycle. The other two never see the data of one FIFO
entry, or forget what the entries before the last one found when the last
one belongs to the queue. The writer then stops waiting a cycle early.
Every transfer is the same except in ``+test=interleave``, where 3 bursts
(2 with the single entry) are issued one cycle earlier and one W beat
differs only in bytes whose strobe is low. Interface, Writes, does not
state to the cycle where a burst ends, so the bench does not check it, and
neither kind can fail a run.

The burst-wait time-out with bit 1 of its count stuck at 1 fires after 16
cycles instead of 32. It changes only when a waiting burst gives up, which
no specified figure measures. The first difference is an AW issued 16
cycles earlier in ``+test=sustained`` and ``+test=core_reset``.

The writer's carry into address bit 18, stuck at 0, can never act, because
the walker ends every piece at a 4 KiB page end, so the writer's word
increment never carries past bit 11. A buffer placed across a 4 GiB boundary
(``+test=walks``) shows the burst split at the page, and every transfer of
the ten runs is the same, cycle for cycle.

The parser flag that a DATAL read at the start of a beat keeps its PDU past
that beat, with DATAL bit 10 ignored, only makes the queue's next beat wait
a cycle. Headers at byte 16 with a DATAL of 1,024 to 1,055
(``+test=interleave``) reach it, and so do PDUs of ``+test=errors`` and
``+test=teardown``. In each, the first difference is a beat accepted one
cycle later. The flag errs only towards waiting, so no stimulus can make it
place a byte wrongly.

The parse count used for a header whose DATAL the pass ahead has not merged
yet lets a beat go a cycle early in ``+test=interleave``, ``+test=walks``
and ``+test=errors``, and every PDU is still placed and checked correctly.
Short PDUs whose headers cross into the next beat after their DATAL
(``+test=interleave``) do not make it fail either. It is not shown that an
unmerged count can never call a PDU long when it ends in the beat, so this
survivor stays open.

The core reset synchronizer's first stage without a reset loads its one at
every edge, reset or not. From the first edge in reset on, the core leaves
reset one cycle after release instead of two, at power-up as after a later
core reset, so RESET_DONE is offered one cycle sooner in every run.
Interface bounds this time only from below (2,048 cycles for the command
table) and gives no length for the core reset's synchronizer, so the bench
cannot fail it. Because ``rst_n`` is held for at least two cycles, the stage
is known at every release. The mutant leaves the release sampled by a single
flop, a metastability hazard that simulation cannot show.

Coverage runs in CI. The bench at ``3f6897b`` reached 97.6% of lines
(2,174 of 2,228) and 96.2% of branches (830 of 863). With the steps added
since, it reaches 99.5% of lines and 99.1% of branches at ``29d4cc2``.
What is left is a remainder of a split pass that meets another
remainder in the parser, a ring access that waits for the core's
acknowledge of an earlier one, and walker branches that depend on how two
table writes and an SGE read line up in one cycle. The release of held-back
credits in ``ddp_rx_in`` cannot be reached with 8 credits, because all of
them are given at reset and none is held back. Two branches of the
idle-cycle walk cannot be reached: its default state, and a cycle in which
it still waits for read data, because the data always arrives one cycle
after the read is granted.

At ``b095426`` the survivors are 3 (the writer's word carry into bit 18,
which cannot act because every piece ends at a 4 KiB page), 4 (a hunt flag
that ignores DATAL bit 10 and only delays a beat by a cycle), 5 (survivor 4
above), 25 (the core reset synchronizer's first stage without reset, which
makes RESET_DONE one cycle sooner, and Interface bounds that time only from
below), 91 (survivor 91 above) and 100 (an empty FIFO entry counted as more
data, which delays an AW at most to the 32-cycle time-out).

Burst ends
~~~~~~~~~~

The host model judges each burst against the limits of Interface, Writes.
No burst may cross a 512-byte boundary, the end of an SGE entry or the end
of its PDU, hold bytes of two queues or run longer than ``BURST_MAX``. Its
strobes must be contiguous and mark exactly the bytes that the model
expects, and WLAST must fall on its last beat. Each byte of a burst must
have been accepted on ``rx_`` at an edge before the first edge at which the
burst's AW is valid, because the engine sends an address only for bytes
already inside it.

Where a burst ends short of these limits is not judged, because Interface
leaves it free and gives no edge from which a beat counts as inside the
engine. A burst can therefore end before a beat of its queue that was
accepted earlier. Mutants that change only where a burst ends or when its
AW leaves, such as a burst wait that gives up after 16 cycles or an
inverted PDU-end term in the stop flag of a walked piece, are not caught by
the host model. They can still move ``FIGURE header_latency_cycles``.

A copy of the bench that records each beat as accepted 20 cycles late fails
``+test=walks``, ``+test=sustained`` and ``+test=host`` on the unchanged
RTL, for example with ``burst 0x1234000000 has its AW valid at cycle 2114,
before byte 0x1234000000 is accepted at cycle 2121``. The bench as it
stands passes all three.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - script
     - check
     - result
   * - scan shift
     - on the final netlist in mode ``shift``, a pattern shifted through each
       of the 16 chains at 10 ns appears at its ``scan_out`` after exactly
       the chain's length
     - passes on the netlists of run 8 after the clock tree and after
       global routing, through the scan-output gates (32,754 flops, 3,136
       cycles); not run on a final netlist yet
   * - four-state reset
     - Icarus on the final netlist, from unknown flops and memories: after
       both resets and the clear of the command table, no ready, valid or
       scan output is unknown
     - passes on the netlist of run 8 after global routing (26 outputs,
       2,332 cycles); failed after the clock tree, before the scan outputs
       were gated, with 13 ``scan_out`` ports unknown; not run on a final
       netlist yet
   * - cell count (``scripts/unit_cells.tcl``)
     - synthesized cells without buffers and ties, by unit as registers and
       logic, as the size check of sign-off counts them
     - 132,405 in run 31 (35,561 registers), which the specification takes
       as the planned size; its ``--selftest`` checks that a missing, cut,
       empty or foreign netlist fails
   * - SLVT share
     - at most 35% of cells
     - 7.0% of placed cells in run 8
   * - floorplan
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design against the specification
     - passes in CI on its own placement; on run 4 after the clock tree
       every check passed but the room left for the tree, which it now
       judges only up to placement

The four-state simulation runs on the netlist because RTL simulation
resolves an unknown ``if`` condition to one branch and can hide an unreset
control flop.

Protocol models
---------------

The message model covers the queue manager, the engine, the host and the
firmware (setup, teardown, writes and responses, resync request and
confirmation). The pipeline model follows the context read to the tracker
cycle by cycle. They check ownership, data, order and deadlock, and each
counterexample becomes a bench case. ``make model`` runs them outside CI,
and both end without an error (see Protocol models, Running the models).
What each model leaves out is stated in the models chapter.

Cell and macro models
---------------------

.. list-table::
   :header-rows: 1

   * - cell or macro
     - simulation model
   * - ICG cell behind ``ddp_clock_gate``
     - ``tb/models/kit_cells.sv``, for RTL runs
   * - ``fakeram7_2048x39``, ``fakeram_256x128``
     - the kit's model, whose OR of writes sign-off corrects
   * - ``fakeregfile_32x46``
     - the project's own, since the kit's model disagrees with the LEF's pins

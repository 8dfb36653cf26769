Design review
=============

Before design work the plan and the statement of work were checked for
faults that a concrete case can show. Each case was worked step by step
through the plan, and its budgets were recomputed. Findings R1 to R12 come
from the first review and R13 to R17 from a second review of the revised
plan. R18 to R24 were found by the project's own benches and runs. The specification answers every finding, and the last column names the
run or check that covers it, with its result where it has run. Results are
from commit ``3bd43ac``, in which every bench run passed, unless another run
is named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - Queues 3 and 7 alternate beats (3a, 7a, 3b). A burst from 3a that
       also covers 3b makes 7a either wait behind it, a deadlock since 3b
       arrives after 7a, or go out inside queue 3's burst. The shared
       rotator also loses queue 3's leftover bytes.
     - A burst ends at the first beat of another queue, and the rotator
       flushes the leftover bytes as a strobed beat.
     - ``+test=interleave``, pipeline model
   * - R2
     - high
     - Beat Y follows beat X of the same queue. Y needs the PDU length, the
       partial digest and the cursor that X updates in later stages, but the
       bypass reached only the context read. Y mislocates its header, fails
       its digest and is written at X's address.
     - Each field is written back at the stage that updates it, snooped by
       younger beats of the queue and forwarded to the next. The walker
       forwards a command's new cursor to the next lookup of its slot.
     - pipeline model, ``+test=interleave``
   * - R3
     - high
     - Bursts cover only beats already inside, about 8 beats for one queue
       and 6 to 7 with interleaving. 64 entries then hold 15 to 16 KB against
       the 16.25 KB that 200 Gb/s keeps in flight over 650 ns (178 to 201
       Gb/s). Sizing by cell count could even pick 32.
     - ``TRACKER_ENTRIES`` is chosen by throughput with 10% margin, then
       nearest 50,000 cells, and never for cell count alone. Arrival in runs
       of 16 beats is an integration note.
     - ``+test=sustained``, 204.7 Gb/s, which meets 200 but not the 220 of
       the margin (227.2 Gb/s with 64 entries in run 2)
   * - R4
     - high
     - Commands A and B interleave PDUs on one queue that keeps one cursor.
       PDU n of A walks 2n entries from its list head (23 to 41 cycles) and
       stalls every queue, against the 14-cycle target. The first PDU after
       a resync does the same.
     - Each command keeps its own cursor (R15). At most 3 entries are walked
       inline. A PDU that needs more is not placed and is reported, and the
       walk finishes in idle cycles.
     - ``+test=walks``, worst latency 22 cycles against 14, a miss that is
       open
   * - R5
     - high
     - A slot's 64 KiB PDU is half received when its queue pauses. The
       teardown finds nothing of the slot in the tracker or the pipeline and
       is answered, and the queue's remaining beats go on into the freed
       buffer.
     - The current slot and in-PDU bit of every queue join the teardown
       check. The rest of that PDU is dropped, and the answer waits for every
       burst of the slot.
     - ``+test=teardown``, message model
   * - R6
     - high
     - One data bit flips in a 4 KiB PDU. The digest fails at the PDU end,
       but no port reports it, and an SLVERR response frees its entry
       silently. The host completes the command with bad data.
     - Data digest errors, write errors, PDUs not placed and the end of a
       reset are reported as events on the command response channel.
     - ``+test=errors``
   * - R7
     - high
     - The host holds ``axi_awready`` until it has the previous burst's
       WLAST, which AXI4 allows. The stall freezes the pipeline that holds
       those W beats, so WLAST never comes.
     - W never waits for ``axi_awready``. Issued AWs wait in an AW FIFO,
       and the W beats of every issued burst can drain.
     - ``+test=host``, message model
   * - R8
     - high
     - With every input captured before any logic, the W register cannot
       tell whether its beat was taken. It either repeats a beat or sends one
       every two cycles (150 Gb/s).
     - A ready input may drive the enables of its channel's two-entry output
       buffer. Every other port stays flop to pin.
     - ``+test=sustained``, ``+test=host``, and the check in every run that
       no beat is duplicated or lost
   * - R9
     - medium
     - A header at byte 4 with both digests fills its beat, so its first AW
       waits for the queue's next beat. In the peak workload every beat
       splits, and a stalled pipeline doubles the header's transit to about
       21 cycles.
     - Latency counts from the later of the header beat and the first data
       beat. Ingress never stalls, and placement is decoupled from it (R16).
     - ``+test=peak``, ``+test=interleave``, worst latency 22 cycles
       against 14, a miss that is open
   * - R10
     - medium
     - ``rst_n`` pulses with a teardown pending, which is never answered.
       The command table is a macro without reset and keeps stale commands,
       and at power-up its random contents pass the 4-bit generation check
       one time in 16.
     - After release every slot is written empty (2,048 cycles, ports not
       ready), then RESET_DONE voids every command and teardown.
       ``cmd_ready`` rises only after RESET_DONE has been taken.
     - ``+test=core_reset``, message model, gate-level simulation from
       random memory (not run yet)
   * - R11
     - medium
     - The kit's Liberty for the SRAMs states 1.345 pJ a clock edge and 129
       uW of leakage, and sign-off adds the specified macro power on top,
       about 49 mW more than the 60 mW specified. That alone moves the north
       region over 2.4%. Power was also taken at the typical corner, while
       the targets are stated at SS.
     - Power analysis reads run-time Liberty copies of the three macros
       without power, made by a committed script, and power is taken at SS.
     - sign-off power and drop at SS (not run yet)
   * - R12
     - medium
     - The locked bar of 100,000 cells lets a netlist of 150,000 cells pass,
       against about 50,000.
     - Not changed. The bar is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The project's own
       script holds the 50,000, and ``TRACKER_ENTRIES`` is chosen as in R3.
     - cell-count script, 132,196 cells in run 1, a miss
   * - R13
     - high
     - A cursor outlives its command. A slot is torn down and set up again
       while the old command's idle-cycle walk runs, and the walk then stores
       the old cursor. The new command's next PDU is written into the old
       command's buffer. A cursor kept per queue and not cleared at teardown
       does the same.
     - The cursor lives with the command in the command table and is
       rewritten by every setup. A teardown cancels the slot's idle-cycle
       walk and clears every queue's PDU in progress on the slot before it
       is accepted.
     - ``+test=teardown``
   * - R14
     - high
     - The generation check had nothing defined to compare with, and
       CID[15:10] went unchecked. CID 0x0045 is torn down, slot 5 is reused
       for 0x0085, and a late PDU of 0x0045 overwrites the new buffer.
     - The generation is CID[9:6], stored at setup, and CID[15:10] must be
       zero. A PDU that fails either check is not placed (reasons 2 and 5).
     - ``+test=teardown``
   * - R15
     - high
     - Three commands interleave on one queue, and most of their data is
       never placed. Two cursors a queue were not enough, and they did not
       fit the 138-bit context (82 bits needed, 50 free).
     - One cursor per command in the command table. Each SGE entry stores
       its start offset in the buffer (124-bit word), so any number of
       commands can interleave.
     - ``+test=interleave``, ``+test=walks``
   * - R16
     - high
     - The control path cannot stall, yet splits and walks take extra
       cycles. Ten beats of ten queues, each needing two SGE reads, two
       pieces and two AWs, take 20 cycles against 14. Sizing ``rx_ready``
       for every beat splitting limits the stream to 150 Gb/s.
     - Placement is decoupled from ingress by a descriptor FIFO with
       credits. Placement holds back credits to keep its backlog within the
       latency slack.
     - ``+test=peak``, worst latency 22 cycles against 14, a miss that is
       open
   * - R17
     - medium
     - A 1 GiB PLEN found in user data is taken as a resync candidate.
       Firmware has no way to reject it, and placement on the queue stops for
       seconds.
     - Firmware can reject a candidate with ``rsy_cfm_data[37]``, and a
       matching reject restarts the hunt at the next beat. PLEN must also be
       below 2\ :sup:`24`, so this candidate is not taken at all.
     - ``+test=resync``
   * - R18
     - high
     - Fifteen queue setups arrive on queues with a PDU in progress while
       the host stalls the writer. Each setup aborts its PDU and pushes a
       descriptor into placement's FIFO without a credit, so the FIFO
       (``CREDITS`` + 11 descriptors) overflows and data of other queues is
       overwritten. An abort that found every beat slot full also took a
       slot that no credit covered.
     - ``ddp_rx_in`` accepts a setup only while a credit is left and
       charges it like a beat. A pass without data takes no beat slot.
     - walker unit bench ``setups_overflow_fifo`` and
       ``setup_while_slots_full``, ingress unit bench
       ``setups_while_stalled``, all passing at ``8366942``
   * - R19
     - high
     - After the clock tree every clock gate is clocked about 240 ps before
       the flops, so that its gated flops line up with the rest. The
       walker's piece gate took its enable from the bank data through 14
       gates and, with R20's late bank clock, missed by 1,005 ps (run 4).
     - Every clock-gate enable of the walker and its FIFO comes from a flop
       through at most two gates, and the specification sets this rule for
       all clock gates.
     - run 5: every walker gate enable keeps at least 378 ps with ideal
       clocks
   * - R20
     - medium
     - Hung on the nearest register leaf, a pool bank's clock pin sat
       166 um from its leaf buffer, which also drove seven other macros, and
       got 550 ps of wire delay.
     - Each memory clock pin gets a buffer of its own beside the macro, fed
       from a tree net one level above the leaves.
     - run 4: skew at SS 88.8 ps, worst slack before repair -534 ps
       against -1,005 ps
   * - R21
     - medium
     - The credit went back when P finished the beat, two stages after the
       pop that the specification counts, so the loop took 10 cycles. At
       ``CREDITS`` 8 the stream then took 63 beats in 81 cycles, and the
       top level ran at ``CREDITS`` 16 with twice the FIFO storage instead.
     - The credit goes back from the T register, a cycle after the pop, and
       the beat store keeps 3 slots more than ``CREDITS`` for the beats
       that T, C and P still read (5 more since the walker's skid register
       K, for K and the slot that P releases a cycle late).
     - walker unit bench ``sustained_rate`` (400 pieces in 400 cycles) and
       its slot check, which fails with 2 spare slots, at ``29d4cc2``
   * - R22
     - high
     - A burst of the command with CID 0x00B0 on queue 0 (CID[5:0] 0x30,
       generation 2) gets an SLVERR response. The tracker kept only the
       slot, so the WRITE_ERROR event carries CID 0x0030. The queue manager
       then charges the error to another command of the slot, or to none,
       and the command can complete over a buffer that was not written.
     - The walker passes the command's generation with each piece
       (``pc_generation``), each tracker entry keeps it beside the slot and
       address, and the event carries CID[9:6] as the interface
       specifies.
     - ``+test=errors``, whose commands set every bit of CID[9:6] between
       them. It fails on the frozen RTL at ``29d4cc2`` and passes with the
       fix. The writer unit bench checks the generation in every
       WRITE_ERROR event of its ``errors`` case.
   * - R23
     - low
     - At power-up the ring node's flops hold random values. In the ring
       reset the node still completes a response that was being sent
       (``ring_out_valid <= response_sending``), so a random
       ``response_sending`` puts one word on ``ring_out_data`` at the first
       ``ring_clk`` edge of the reset, although no header has left.
       Interface allows only the data word of a response whose header has
       left.
     - Fixed. The node clears ``ring_out_valid`` in its reset, so a
       response whose header has left ends after the header, as Interface
       now states. Completing the data word cannot be made safe, because at
       power-up every flop that could say a word is owed is random at that
       edge.
     - gate-level simulation of run 8's netlists, from random starts and
       from all ones, failed in every run with ``ring_out_valid high during
       ring reset``. The control bench now checks ``ring_out_valid`` after
       every edge at which the node sees its reset, and fails on the old
       node under Icarus at its first power-up reset edge. Gate-level
       simulation of the synthesized netlist with the fix passes every run
       from three random starts and from all ones; the final netlist has
       not been simulated yet.
   * - R24
     - low
     - Two queues send beat by beat, each C2HData PDU followed by up to two
       8-byte or 12-byte PDUs of another type. A burst of queue 25 ends at
       0x123431d1f0, although the beat that continues it was accepted 11
       cycles before the burst's AW, once with the burst's last beat and
       its continuation as consecutive beats of that queue. Interface,
       Writes, allows no such end. With 16-byte PDUs every burst end is
       allowed.
     - Not an RTL fault. The parser held a beat of the other queue behind
       its own queue's earlier passes and took the later beats of queue 25
       meanwhile, as it is allowed to, so that queue's piece reached the
       writer between queue 25's pieces and the writer had to close the
       burst. Interface, Writes, now says that the engine may take the
       queues' beats out of order, that the next AW shows which queue placed
       bytes first, and that where a burst ends short of its limits is free.
       The reference model and the host model follow those rules.
     - ``+test=interleave``, step with 8- and 12-byte PDUs (queues 26 and
       27), passing at ``862eae0``

The review also recomputed these and found them sound: the macro area
(14,929 um\ :sup:`2`) and the fit of the north row of macros in the outline's
width, the pin counts on each edge, the 39-bit command
word and 11-bit slot, the 128-bit command messages, the 7-bit AXI ID for 96
entries, the 2.4% drop limit as 3% over 1.25, the port budgets leaving at
least 360 ps inside the block, the SGE walk loop with about 150 ps to spare,
the teardown compare, digest combine and rotator each fitting one cycle at
SS, and the header digest compare ahead of any AW. The SGE walk estimate did
not hold. Placed without repair in run 1, the loop has a slack of -423 ps
(see Specification, Timing margins).

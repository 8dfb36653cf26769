Run 7: walker with a registered SGE entry, rejected
===================================================

This trial tested the change that run 5 called for. Every SGE read was
registered raw before any arithmetic, so that no adder follows the bank
mux. The entry's offset and bytes left were then computed from that register,
and the next-link read went out two entries ahead of P so that the walk kept
one entry a cycle. The command compare on the pool address was registered
as well. The trial was placed with ``make place`` at 3 threads
(``FLOW_VARIANT=walk``) on commit ``2e45284`` with this change and
``CREDITS`` at 8 (the credit loop of that commit, before ``29d4cc2``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (``CREDITS`` 16)
     - trial of ``CREDITS`` 8, run 5's walker
     - run 7
   * - synthesized cells
     - 133,355
     - not recorded
     - 123,708
   * - WNS / TNS after repair
     - -250.7 ps / -160.7 ns
     - -179.3 ps / -138.4 ns
     - -224.3 ps / -198.9 ns
   * - violating endpoints
     - 1,736
     - 1,716
     - 2,044
   * - worst header latency, top bench
     - 22
     - 22
     - 26 (walks), 25 (peak)

Slack by unit on the repaired database, from ``scripts/slack_by_unit.tcl``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
     - total (ns)
   * - pool
     - walker
     - -224.3
     - 306
     - -35.9
   * - walker
     - walker
     - -185.0
     - 764
     - -102.6
   * - walker
     - walker FIFO
     - -172.0
     - 49
     - -7.1
   * - pool
     - walker FIFO
     - -162.8
     - 4
     - -0.6
   * - walker
     - pool
     - -140.9
     - 72
     - -6.1

The pool's group shrank from 962 endpoints to 306, and its worst endpoint
was a registered compare of the queue offset that sits behind the forwarded
queue state. Without that compare the next worst path is -185.0 ps, the
link step's arithmetic into the saved queue state, which still has to
finish in the cycle of the step. The bytes left of the entry now start from
the new register, and P's finish from them still drives the enables of T and
the FIFO (-173 ps). The walk from a command's cursor costs one more cycle,
and the header latency grew by 4 cycles in the walks run, partly from P
being held longer with the FIFO filling behind it (not confirmed). The
walker unit bench's peak throughput fell from 0.571 to 0.490 beats a cycle,
because C is empty for a cycle after each link step.

A variant that takes two cycles for each link step, which removes the fit
test from the step, passed every bench run but costs every split beat a
second extra cycle, against the specification's one, so it was not placed.

The change was not taken: it gains no slack over the earlier trial and
loses 4 cycles of latency. With this run, three changes to the walker
(run 5, the ``CREDITS`` 8 trial and run 7) have missed the -43 ps target,
which stays open in ``signoff/pending`` with the best placed figure.
Nothing went through the clock tree. The ICG enables of the walker kept at
least 366 ps with ideal clocks.

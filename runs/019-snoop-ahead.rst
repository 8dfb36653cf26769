Run 19: the table-write snoop a cycle ahead
==========================================

Run 18 left two new walker groups behind the pool's read data. The
lookup's table-write slot register ``write_slot`` reached 467 of the
walker's stage registers through the snoop compare, the walk test and
``walk_open`` (-102.7 ps), and one ``in_queue`` register drove the 32-way
read of the per-queue store through a buffer tree into ``s_link``
(-85.0 ps).

The lookup now also gives the slot of its next write that is not a
write-back, and the walker compares it and the write-back slot with the
slots of P, K and C a cycle ahead. It registers the outcome that P will
see, so P's snoop starts at two flops. ``in_queue`` gets eight copies, one
for each 22-bit slice of the store's read. Run 19 placed run 18's RTL with
this change (``1c37bc7``, merged in ``3252639``) with ``make place FLOW_VARIANT=hw2a
NUM_CORES=4``. Every bench run passed with the same figures as run 18, and
the walker unit bench passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - synthesized cells
     - 136,015
     - 135,894
   * - setup before repair, SS
     - -364.4 ps
     - -302.6 ps
   * - setup after repair, SS
     - -138.1 ps, TNS -48.9 ns, 1,060 endpoints
     - -108.3 ps, TNS -25.2 ns, 894 endpoints
   * - SLVT share
     - 7.1%
     - 5.3%

Slack by unit after repair:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - run 18 (ps)
     - run 19 (ps)
     - run 19 endpoints
   * - SGE pool
     - walker
     - -138.1
     - -108.3
     - 259
   * - walker
     - walker
     - -85.0
     - -71.4
     - 443
   * - walker
     - SGE pool
     - -104.8
     - -62.0
     - 61
   * - SGE pool
     - SGE pool
     - met
     - -60.5
     - 5
   * - command lookup
     - walker
     - -102.7
     - met
     -
   * - parser
     - parser
     - -43.3
     - -39.8
     - 117
   * - parser
     - walker FIFO
     - met
     - -47.9
     - 3

The lookup group is gone. The worst path is still the link step's fit test
from a bank's read data, and the walk loop itself (pool to pool) now shows
at -60.5 ps. The target of -43 ps is missed by 65 ps. Nothing went through
the clock tree.

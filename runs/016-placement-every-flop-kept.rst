Run 16: placement with every flip-flop kept
===========================================

Run 16 placed the RTL of ``88d385b`` with the flow of ``a5b8013``, the first
placement since synthesis keeps every flip-flop (``73c6d56``). It was run
with ``make place FLOW_VARIANT=base8 NUM_CORES=4`` and serves as the
reference for the RTL changes that follow. Synthesis gave 127,419 cells
(126,572 in run 12, before the change).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - placed cells without fill, tap and decap
     - 133,071
     - 134,120
   * - setup before repair, SS
     - -460.7 ps
     - -350.6 ps
   * - setup after repair, SS
     - -255.5 ps, TNS -163.0 ns, 1,591 endpoints
     - -210.4 ps, TNS -145.7 ns, 1,809 endpoints
   * - SLVT share
     - 7.9%
     - 6.8%

Slack by unit after repair (``scripts/slack_by_unit.tcl``), worst groups:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - SGE pool
     - walker
     - -210.4
     - 972
   * - walker
     - SGE pool
     - -146.9
     - 72
   * - SGE pool
     - walker FIFO
     - -144.6
     - 45
   * - walker
     - walker
     - -136.1
     - 115
   * - parser
     - parser
     - -125.7
     - 395
   * - rx_in
     - parser
     - -94.4
     - 39

The 45 ps between runs 14 and 16 comes from a different placement of
almost the same netlist. The groups keep their order, and the pool's read
data into the walker's entry registers stays the worst path. Differences
of this size between placements are noise for the decisions that follow,
so a change is judged by its groups, not by the worst figure alone.

Run 8: RTL freeze at 29d4cc2
============================

The RTL is frozen at commit ``29d4cc2``, whose credit loop is the specified
8 cycles with ``CREDITS`` at 8. Later RTL changes need a reason from a
report, a review or a failing test. Commit ``29d4cc2`` was built with
``make place`` at 4 threads (``FLOW_VARIANT=r8``), and its floorplan fixes the
outline.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 126,182 (2.5 times the planned 50,000)
   * - synthesized area, flops at scan-flop area
     - 21,321 um\ :sup:`2` of cells, 14,929 um\ :sup:`2` of macros
   * - core
     - 146.934 x 514.080 um
   * - die
     - 149.094 x 516.240 um
   * - starting utilization
     - 47.99%
   * - scan flops
     - 32,760
   * - feed points
     - 44 on VDD, 38 on VSS, in ``signoff/sikkim_ddp.toml``
   * - placed cells without fill, tap and decap
     - 131,608, of which 7.0% SLVT
   * - WNS / TNS before repair, SS
     - -492.2 ps / -513.4 ns
   * - WNS / TNS after repair, SS
     - -267.9 ps / -236.9 ns, 1,695 endpoints
   * - utilization after repair
     - 49.0%

Slack by unit on the repaired database (``scripts/slack_by_unit.tcl``)::

    worst_ps  count    total_ps  from                         to
      -267.9   1025   -196893.9  u_placement.u_walker.u_pool  u_placement.u_walker
      -252.9     78     -8612.5  u_placement.u_walker         u_placement.u_walker.u_pool
      -231.0     65     -4673.7  u_placement.u_walker         u_placement.u_walker
      -226.4     56    -11778.6  u_placement.u_walker.u_pool  u_placement.u_walker.u_fifo
       -97.5      8      -438.1  u_cmd_port                   u_cmd_port
       -77.9    321    -10144.3  u_ingress.u_parser           u_ingress.u_parser

The parser's worst slack improved from -127.1 ps (run 5) to -77.9 ps, and
the walker's did not. Every group within 200 ps of the worst starts or ends
in the walker and its SGE pool, as in runs 5 and 7. The target of -43 ps at
placement stays missed after three changes to the walker (runs 5 and 7 and
the ``CREDITS`` 8 trial of run 5's walker at -179.3 ps), and the remaining
setup goes to the ECO stage on the routed database. The die is 2.4 um
narrower and 8.4 um shorter than run 5's, because ``CREDITS`` 8 takes about
7,200 cells out of the walker's FIFO.

The cell count, the setup slack and the header latency (23 cycles against
14) are open at freeze and stand in ``signoff/pending``. Nothing of this run
went past placement.

Run 8: RTL freeze at 29d4cc2, through global routing
====================================================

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

The same database then went through the clock tree (``make cts``, 8
threads). The memories' clock buffers, the regrouping of the chains and the
repair after the tree behaved as in run 5.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 8
   * - skew at register pins, ``clk``, SS / FF
     - 132.7 / 78.0 ps
     - 101.2 / 51.0 ps (insertion 491.3 / 294.1 ps)
   * - leaf changes along the chains, before / after regrouping
     - not recorded
     - 28,146 / 6,741
   * - WNS before repair, SS
     - -416.1 ps
     - -397.4 ps
   * - WNS / TNS after the tree and repair, SS
     - -402.5 ps / -393.0 ns
     - -374.6 ps / -419.7 ns
   * - worst hold slack after repair
     - +5.8 ps
     - +9.6 ps
   * - hold endpoints, buffers
     - 7,018, 9,890
     - 6,468, 9,757

The project's scan shift (``scripts/scan_shift.sh``) passes on the netlist
written from the tree's database: every one of the 16 chains (2,172 flops
on each core chain, 174 on the ring chain, 32,754 in all) returns its
pattern after 3,136 shift cycles. The four-state reset check
(``scripts/reset_xcheck.sh``) fails on the same netlist. Every ready and
valid output is known after reset, but 13 of the 16 ``scan_out`` ports are
not, because each shows the last flop of its chain, and data flops have no
reset. The flow therefore now gates each ``scan_out`` with ``scan_en``
before global routing (``flow/scan_out_gate.tcl``), so that the port is low
in functional operation as the RTL drives it.

Global routing followed (``make grt``, 8 threads, with the scan-output
gates), in 27.5 minutes and 5.0 GB. It left no overflow and found no
antenna violation::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1507968        509087           33.76%             0 /  0 /  0
    M3             2143320       1193014           55.66%             0 /  0 /  0
    M4             1639577        267443           16.31%             0 /  0 /  0
    M5             1740779        594829           34.17%             0 /  0 /  0
    M6             1243994         59934            4.82%             0 /  0 /  0
    M7             1303024        117592            9.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1865716 um

With global-route parasitics the worst setup slack is -489.7 ps (TNS
-593.2 ns, 3,129 endpoints) and the worst hold slack -51.7 ps (318
endpoints), both left to the ECO stage. On the netlist written after global
routing the four-state reset check passes: none of the 26 ready, valid and
scan outputs is unknown in the 2,332 cycles after reset. The scan shift
passes on that netlist as well, through the new gates.

A trial of detailed routing on this database (``detailed_route
-no_pin_access`` at 8 threads, in a separate session of ``openroad``) took
the access points that global routing's pin access had stored, and so
started routing at once instead of after 19 minutes or more. It was stopped
at 30% of the first iteration, with figures close to run 4's:

.. list-table::
   :header-rows: 1

   * - first iteration
     - run 4 (own pin access, CI beside it)
     - run 8 trial
   * - 10%
     - 6:45, 22.0 GB
     - 6:35, 20.6 GB
   * - 20%
     - 16:30, 39.2 GB
     - 14:25, 37.6 GB
   * - 30%
     - 24:23, 13,525 violations, 40.4 GB
     - 20:22, 12,709 violations, 38.8 GB

The flow's detailed routing now runs the same way (``flow/finish.mk``).
Global routing was run again after that change, because its settings file
changed, and the figures above are from the first of the two runs.

The cell count, the setup slack and the header latency (23 cycles against
14) are open at freeze and stand in ``signoff/pending``. Detailed routing of
this database has not been run to its end.

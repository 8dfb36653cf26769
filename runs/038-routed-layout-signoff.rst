Run 38: the routed layout of d0f4055 and its sign-off before the ECO
====================================================================

Run 38 goes on from run 37 in the same clone: ``make route NUM_CORES=12``
from the clock tree database of ``d0f4055``, then ``make eco
NUM_CORES=12``, on the machine of run 37. The ECO's detailed routing
stopped twice on a pin without an access point and could not end inside the
session, so the final stage wrote the routed layout before the ECO to a
variant of its own (``r38pre``), and the sign-off command judged that. CI
and testbench helpers shared the machine during the route.

Global and detailed routing
---------------------------

Global routing left no overflow and took 28 min 29 s. Its repair took setup
from -80.2 ps (TNS -17.2 ns, 1,130 endpoints) to -49.7 ps (TNS -3.9 ns,
354 endpoints) on global-route parasitics, with hold at +9.8 ps:

::

  Total          8878691       2956287           33.30%             0 /  0 /  0
  route_post: after timing repair, setup -49.7 ps (TNS -3.9 ns, 354 endpoints), hold 9.8 ps (TNS 0.0 ns, 0 endpoints), 0 slew and 0 capacitance misses

The clock tree's ``clk`` spread at SS grew from 96.2 ps on placement
parasitics to 107.0 ps on global-route parasitics (473.7 to 580.7 ps), over
the budget of 100 ps. Detailed routing ended with no violation after eight
iterations (48,585, 5,298, 2,829, 62, 10, 9, 9 and 0) in 1 h 57 min at 12
threads, with 1,709,447 um of wire and a peak of 48.9 GB, of which up to
19 GB stood in swap.

The ECO stage
-------------

On the routed wires, extracted, the ECO stage started from setup -53.3 ps
at 234 endpoints (2.18 ns in all), hold -14.8 ps at 56 and slew over the
limit at 17 pins. It moved the W output register's clock gate one level up
the tree, swapped 2,595 cells to SLVT, split one net and moved 13 clock
pins, then repaired hold with 166 buffers:

::

  eco: before setup      234 endpoints, worst   -53.3 ps, total   -2179.3 ps
  eco: swapped setup       23 endpoints, worst   -28.9 ps, total    -226.8 ps
  eco: skewed setup        6 endpoints, worst   -29.5 ps, total     -52.3 ps
  eco: 2595 cells swapped in place, 177 cells new, resized or moved, on 349 nets
  eco: 361 nets to route again, 0 of them still wired

These figures time the changed nets on estimates. The ECO's detailed
routing of the 361 nets stopped on DRT-1231 twice, each time on a pin of a
net that the ECO had not touched, and ``flow/route_retry.tcl`` destroyed
that net's wires and routed again:

::

  [ERROR DRT-1231] Pin u_cmd_port.g_entry\[13\].stored\[18\]$_DFF_P_/SE does not have access point
  route_retry: attempt 1 stopped on DRT-1231 at ..., routing again
  [INFO DRT-0199]   Number of violations = 25688.
  [INFO DRT-0199]   Number of violations = 11089.
  [ERROR DRT-1231] Pin u_placement.u_walker.u_fifo.g_beat\[4\].stored_beat\[79\]$_DFF_P_/D does not have access point
  route_retry: attempt 2 stopped on DRT-1231 at ..., routing again

The first attempt stopped near the end of its first iteration after 50
min, the second in its third iteration after 1 h 34 min. The third attempt
was stopped, since it could not end with a final layout and sign-off inside
the session. The router's snapshot after the second attempt's second
iteration (11,089 violations) is kept in the clone for ``make eco
ECO_ROUTE_RESUME=eco_route_iterations/drt_iter1.odb``. The ECO's route
starts with 25,688 violations after its first iteration for 361 changed
nets, against 16,974 in run 36 for 987, so the swapped cells, whose pin
patterns the router takes as new, are the likely cause of most of its work;
that was not traced.

Sign-off on the routed layout before the ECO
--------------------------------------------

The final stage wrote ``5_route.odb`` to the variant ``r38pre`` (final
report, netlist and GDS in about 10 minutes), and ``signoff run`` judged it
in four runs side by side, each with its own output folder: ``--only
timing`` (4 jobs), ``--only layout,decks`` (5 jobs), ``--only
logic,gatesim`` (3 jobs) and ``--only function,project`` (2 jobs). The
layout has 166,537 cells without fill, tap and decap, 27,474 um\ :sup:`2`
of them, 9.0% SLVT, at 56.1% of the core.

.. list-table::
   :header-rows: 1

   * - check
     - run 36 (run 35's route of ``a809e1b``)
     - run 38 (route of ``d0f4055``)
   * - slack
     - setup -70.2 ps at SS at 423 endpoints; hold -8.3 ps at FF at 43
     - setup -53.3 ps at SS in func at 237 of 75,987 endpoints (2.2 ns in
       all); hold -15.1 ps at FF at 24, -10.3 ps at TT and -8.4 ps at SS at
       one; TT, FF and shift setup pass
   * - electrical
     - slew 323 ps at SS at 3 pins
     - slew 326.4 ps at SS and TT at 17 pins, 343.8 ps at FF at 27
   * - ir
     - 2.97% on VDD, 2.36% on VSS
     - 2.14% on VDD (13.5 mV), 2.36% on VSS (14.9 mV), at 115 mW over
       5,127 to 8,545 ns of ``+test=peak``, which passes
   * - rtl, equiv, structure, crossings, size
     - pass
     - pass
   * - LVS, placement, grid, macros, power
     - pass
     - pass
   * - DRC
     - passes in 156 of 780 windows
     - passes in 156 of 780 windows; 133,904 markers in 16 rules that
       stock blocks break too are not judged
   * - gatesim
     - not run
     - every run passes on the synthesized and the routed netlist from
       every start, except ``+test=pdu_sizes``, which fails on both as on
       the RTL (83.4 Gb/s at DATAL 1)
   * - routing
     - passes
     - passes, no open, no short and no rule violation
   * - clocks
     - port skew 81.8 ps at SS, clock slew 60.9 ps at TT
     - pass: every port register of ``clk`` within 36.3 ps of the mean at
       SS (27.0 at TT, 21.6 at FF), clock slew 43.4 ps at TT
   * - sdc, constrained, exceptions
     - pass
     - pass

The worst setup paths run from rx_in's ``setup_ready_previous`` into the
parser's ``locate_tag`` (-53.3 ps) and from rx_in's beat register into its
``confirm_slot`` (-38.1 ps), the same units that the ECO stage's clock edits
work on. The hold misses are at scan links and the walker's queue state,
which the ECO's 166 hold buffers repair on its own timing. The static drop
on VDD falls from 2.97% to 2.14% with the chain buffers kept off the tree's
buffers, and the ``ir`` and ``clocks`` pending rows go.

Not run
-------

The ECO's route did not finish, so this RTL has no sign-off after its ECO.
The function and project groups were stopped after their bench, coverage
and mutants checks, whose results on the RTL are the ones that CI gives, so
goals, faults and record did not run on this layout.
The project's own checks (scan shift, four-state reset) did not run on this
layout. The layout picture shows the route before the ECO.

Run 36: the ECO with clock edits on run 35's route
=================================================

Run 36 runs the ECO stage of ``dff2f3e`` on run 35's routed database (the
RTL and flow of ``a809e1b`` through detailed routing) in the same clone,
``make eco NUM_CORES=12``. It answers the two misses that run 35's ECO
stage left: setup at 3 endpoints after the Vt swap, and the command port's
128 slot registers 54 to 67 ps after the port registers' mean clock arrival
at SS, against the 42.65 ps that sign-off allows. The ECO's detailed
routing did not finish, so the sign-off command ran on run 35's routed
layout before the ECO instead.

The slot registers
------------------

Each slot's ``stored`` registers hang on the slot's clock gate, which the
tree builder put on the leaf net ``clknet_leaf_41_clk`` and then built a
gated tree of two levels below. The registers therefore come one leaf
buffer, the gate and two more levels after their neighbours:

::

  u_cmd_port.g_slot[0].stored[36]/CLK            604.0
  clkbuf_3_7_0_u_cmd_port.g_slot[0].slot_clk/A   567.3
  clkbuf_0_u_cmd_port.g_slot[0].slot_clk/A       514.6
  u_cmd_port.g_slot[0].u_slot_gate.u_icg/CLK     492.8
  clkbuf_leaf_41_clk/A                           438.0

The ECO stage now moves the clock pin of a gate whose port registers come
more than 12 ps inside the limit late to the input of the buffer that
drives it, where that keeps the registers inside the limit on the early
side too. Both slot gates move to ``delaynet_50_clk``:

::

  eco: clock gate u_cmd_port.g_slot\[0\].u_slot_gate.u_icg from clknet_leaf_41_clk to delaynet_50_clk: 64 port registers 54.3 to 63.5 ps after the mean of clk, 54.8 ps of buffer above
  eco: clock gate u_cmd_port.g_slot\[1\].u_slot_gate.u_icg from clknet_leaf_41_clk to delaynet_50_clk: 64 port registers 54.6 to 66.7 ps after the mean of clk, 52.6 ps of buffer above

On the ECO database with the routed wires, the slot registers then lie
0.9 ps before to 12.0 ps after the port registers' mean, and every other
port register within 23.3 ps before and 22.9 ps after it. Setup into and out of the slot
registers keeps at least 60 ps, and the gates' enables 365 ps.

The last setup misses
---------------------

After the Vt swap and the split wire, three endpoints still missed, each
by a clock that the tree put far from its path's other end:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - cause
     - edit
   * - ``u_rx_in.qs_ready``
     - -20.2 ps
     - launched from rx_in's beat register ``ir_data[138]`` at 542.4 ps,
       captured at 431.7 ps
     - clock pin to ``clkbuf_port_12_net``, 1.6 um away, 29.7 ps later
   * - W output gate's enable
     - -13.0 ps
     - from ``axi_wready`` through the load logic to a gate clocked at
       259.9 ps
     - clock pin to ``delaynet_14_clk``, 27.0 ps later
   * - ``u_parser.locate_dependent``
     - -12.5 ps
     - from ``ir_data[138]``, captured at 433.5 ps, with every clock net
       within 100 um at the same arrival within 7 ps
     - two BUFx2 clock buffers of its own, 39.0 ps later on unrouted nets

An edit stays only where the total negative slack falls by 5 ps or more,
hold stays above -10 ps and every port register within the limit. Moving
the launching ``ir_data[138]`` earlier gained 0.9 ps, since the other beat
bits reach the same logic, and was not kept. The W gate's move brings one
W register, ``axi_wdata[140]``, to 40.9 ps after the port registers' mean,
and its clock buffer then moves to SLVT. Sign-off measures from the mean of
every register pin instead (below), which lies 7 to 13 ps earlier, so by
its measure that move breaks the port limit. The swap margin is now 10 ps: before, it was
0.010 in the timer's unit of ps, so it swapped only paths that missed.

::

  eco: before setup      431 endpoints, worst   -70.2 ps, total   -6866.4 ps
  eco: before hold       115 endpoints, worst    -7.4 ps, total    -218.1 ps
  eco: swapped setup        3 endpoints, worst   -43.1 ps, total     -75.8 ps
  eco: split  setup        3 endpoints, worst   -20.2 ps, total     -45.7 ps
  eco: skewed setup        0 endpoints, worst     3.0 ps, total       0.0 ps
  eco: skewed hold       212 endpoints, worst    -8.1 ps, total    -553.9 ps
  eco: 2984 cells swapped in place, 492 cells new, resized or moved, on 981 nets
  eco: 987 nets to route again, 0 of them still wired

Hold repair inserted 489 buffers for 751 endpoints under its 5 ps margin.
The figures after the split and the clock edits are optimistic on the new
and moved nets, which have no parasitics until routed, and on the nets of
the edits that were tried and undone.

The ECO's detailed routing
--------------------------

The 987 nets were routed in detail at 12 threads, with the router's 47 GB
partly in swap. Twice the router stopped on a pin without an access point
(DRT-1231) on a net that the ECO had not touched, and ``flow/route_retry.tcl``
destroyed that net's wires and started the route again, each time from the
ECO's database, so each stop cost the iterations before it:

::

  [ERROR DRT-1231] Pin u_ingress.u_parser.g_queue\[30\].entry\[6\]$_DFFE_PP_/SE does not have access point
  route_retry: attempt 1 stopped on DRT-1231 at ..., routing again
  [INFO DRT-0199]   Number of violations = 16974.
  [INFO DRT-0199]   Number of violations = 5886.
  [ERROR DRT-1231] Pin u_placement.u_writer.u_wdata.g_word\[8\].bits\[0\]$_DFF_P_/D does not have access point
  route_retry: attempt 2 stopped on DRT-1231 at ..., routing again

The first attempt stopped in its first iteration after 40 min and the
second in its third iteration after 1 h 20 min. The third attempt was
stopped, since it could not end with a final layout and sign-off inside the
session, and the machine went to the sign-off runs below. Run 30's ECO
route of 174 nets had 2,747 violations after its first iteration.

Sign-off on the routed layout before the ECO
--------------------------------------------

The final stage wrote run 35's ``5_route.odb`` to a layout of its own
(variant ``r35pre``, 16 min), and ``signoff run`` judged it in three runs
side by side: ``--only timing`` (4 jobs, 59 min), ``--only logic`` (3 jobs,
about 20 min) and ``--only layout,decks`` (8 jobs, 56 min). Its figures: cell area
27,488 um\ :sup:`2`, 1,706,400 um of wire, 115 mW. The first layout run
was killed after 4 minutes by a memory guard of the session, which is no
part of the flow, and was started again. The function group ran in CI on
``b9e5b91``. The project's own checks did not run on this layout.

.. list-table::
   :header-rows: 1

   * - check
     - run 36 (run 35's route before the ECO)
   * - slack
     - setup -70.2 ps at SS in func at 423 of 75,965 endpoints (6.8 ns in
       all), output setup -16.6 ps at ``axi_wdata[140]``; hold -8.3 ps at
       FF at 43 endpoints and -5.1 ps at SS at one scan link; TT and shift
       setup pass
   * - clocks
     - port skew 81.8 ps at SS (128 slot registers), 57.5 at TT and 45.1
       at FF (40), against 42.65; clock slew 60.9 ps at TT at
       ``u_walker.pc_queue[0]`` against 60
   * - electrical
     - slew 323 ps at SS at 3 pins against 320, the worst at a W store
       word's gate enable
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - size, equiv, rtl, structure, crossings
     - pass; rtl proves 37,304 of 37,374 registers and leaves 70 compare
       points to 64 random runs of 20,000 cycles, with no difference
   * - placement, grid, macros, power, lvs, drc
     - pass; DRC in the 156 of 780 windows drawn, with 133,460 markers
       in 16 rules that stock blocks break too not judged
   * - ir
     - 2.97% on VDD (18.7 mV) against 2.4%, 2.36% on VSS, over the peak
       traffic window
   * - routing
     - passes (50 min): no open, no short, no rule violation; nets
       with a non-default rule are held to the LEF's spacing

The setup and hold figures equal the ECO stage's own before its edits
(-70.2 ps at 431 endpoints, hold -7.4 ps), so the stage times the routed
wires as sign-off does. The port skew item is the first sign-off figure
for the slot registers; the ECO stage's 54 to 67 ps were against the port
registers' mean, 490.8 ps by sign-off's mean of every register pin and
about 504 ps by the ECO's. ``17c6133`` makes the ECO measure as sign-off
does. In a scratch session on run 35's route with the extracted wires, its
stage reads 81.79 ps before the edits, raises both slot gates, and leaves
every port register of ``clk`` within 16.1 ps before and 34.2 ps after the
mean. The W output gate's registers already stand up to 34.0 ps late, so
the gate cannot move later, and its enable from ``axi_wready`` stays about
13 ps short.

The static drop is the first taken over the peak traffic window that the
peak run prints, 5,126.956 to 8,544.927 ns. The 19 pins over 15.1 mV all
stand on one VDD rail at y = 270.81 um between x = 23.2 and 26.8 um, by
the west edge, about 8 mV over the 10 mV of the region around them:

::

  18.71 mV clkbuf_7_72__f_clk_regs (24.0,270.8)
  18.71 mV clkload37 (24.0,270.8)
  18.37 mV clkbuf_memory_4_0 (24.7,270.8)
  18.37 mV clkbuf_memory_5_0 (24.7,270.8)

A clock tree buffer with its load cell and the first buffers of two memory
clock chains stand side by side there. The flow keeps chain buffers on
strap columns two rows from each other (``fc3762b``), but not from the
tree's buffers. The memories' power is only what Liberty and
``power.macro_mw`` give, so the figure is an estimate.

``runs/layout.png`` is drawn from this layout by ``flow/picture.tcl`` and
the conversion of ``make picture``.

Not run
-------

The ECO's detailed routing did not finish, so no figure of this run stands
for the layout after the ECO, whose setup (+3.0 ps) and port skew are the
stage's own estimates. The project's own checks (floorplan, cells, clock
report, scan shift, four-state reset) and the function group did not run
on the layout before the ECO.

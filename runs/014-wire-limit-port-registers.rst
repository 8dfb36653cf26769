Run 14: wire length limit and delayed port registers
====================================================

Run 14 is a clean checkout of ``eb7bddc`` (RTL ``88d385b``), built with
``make final FLOW_VARIANT=r14 DRAFT_ROUTE=1``: synthesis and floorplan at 4
threads, placement to global routing at 8 and the draft route at 14. It
carries every fix that runs 11 to 13 called for (memory clock chains, split
leaves, the register files' own straps, ``scan_out`` timed as an output,
the reset crossings listed for ``shift``, slew repair with 20% in hand) and
two new ones.

Wire length at placement
------------------------

The first placement of this checkout ended at -338.7 ps after repair, 148
ps worse than run 12's. Its worst path started at bank 3 of the SGE pool,
whose read data leaves on the macro's far edge and drove 256 um of
unbuffered wire into the bank mux. A probe listed 341 memory output nets
longer than 100 um, the longest 323 um, all with one load. The resizer
reported no long wire, because ``repair_design`` had no length limit.
Placement repair now buffers every wire over 100 um.

.. list-table::
   :header-rows: 1

   * - repair at placement, same database
     - WNS (ps)
     - TNS (ns)
   * - no length limit
     - -338.7
     - -170.6
   * - ``-max_wire_length 151``, the resizer's own optimum (90 nets)
     - -330.6
     - -172.1
   * - ``-max_wire_length 100`` (1,041 nets), probe at 3 threads
     - -261.7
     - -166.8
   * - ``-max_wire_length 100``, run 14 at 8 threads
     - -255.5
     - -163.0

Port registers
--------------

Run 12 missed the skew to the port registers by 57.4 ps at SS, at the
command port's slot registers, which sit behind the slot clock gates. After
the tree, placement parasitics showed the earliest port register only 17.3
ps before the clock's mean, so the routed wires make them about 40 ps
earlier than that estimate. The flow now moves each leaf's port registers
that arrive more than 5 ps early behind a buffer of their own.

.. code-block:: text

   cts_post: before, 1133 port registers of clk, from 17.3 ps early to 30.3 ps late against the mean
   cts_post: after delaying 369 behind 44 buffers, 1133 port registers of clk, from 9.7 ps early to 30.5 ps late against the mean
   cts_post: the delayed registers now from -8.2 ps early to 30.5 ps late

With global-route parasitics the 1,133 port registers of ``clk`` lie
between 8.9 ps early and 34.6 ps late, none beyond 42.65 ps.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (run 12's placement)
     - run 14
   * - placed WNS / TNS after repair
     - -191.0 ps / not recorded
     - -255.5 ps / -163.0 ns, 1,591 endpoints
   * - placed cells
     - not recorded
     - 143,216 (7.9% SLVT), 49.4% utilization
   * - clock leaves split
     - 661
     - 709
   * - hold buffers after the tree
     - 12,021
     - 11,909
   * - setup / hold after the tree's repair, placement parasitics
     - -240.1 / -19.5 ps
     - -319.9 / -28.8 ps
   * - overflow, fullest layer
     - none, M3 59.7%
     - none, M3 60.9%
   * - setup at global routing, SS
     - -248.8 ps, TNS -334.7 ns
     - -443.9 ps, TNS -332.9 ns
   * - hold at global routing, SS
     - -35.1 ps
     - -28.3 ps
   * - slew violations at global routing
     - 2
     - 9, four of them 606 to 612 ps
   * - clock pins above 55 ps of slew, SS
     - 6 leaves
     - 49 pins, worst 208.2 ps at pool bank 2

The worst path at global routing again runs from the SGE pool into the
walker's entry arithmetic. Its timing report shows why: the clock chain of
pool bank 2 ends 84 um from the macro's clock pin, since the pin lies on
the macro's top edge at the core boundary and the last buffer was moved
out of the macro to its side. That wire carries 39.4 fF, the pin sees 208.2
ps of slew, and the bank is clocked 115 ps after the capturing flops. At
the tree, with placement parasitics, the same chain was 13 ps late.

.. code-block:: text

     1   39.4   19.0   38.8  486.3 ^ clkbuf_memory_9_5/Y (BUFx12_ASAP7_75t_L)
               208.2   91.5  577.8 ^ u_placement.u_walker.u_pool.g_bank[2].u_macro/clk (fakeram_256x128)
     1   26.9   18.6  239.8  817.6 v u_placement.u_walker.u_pool.g_bank[2].u_macro/rd_out[25] (fakeram_256x128)

Detailed routing and sign-off
-----------------------------

The draft route took 1 h 04 min at 14 threads (2 h 00 min at 12 in run
12), with a peak of 47.8 GB, and left 48,680 violations (run 12: 47,109),
most of them on M2 (recheck 9,319, end-of-line keep-out 9,105, shorts
2,168). Wirelength is 1,568,994 um with 1,738,856 vias. The final report
and GDS followed in 22 minutes.

The whole sign-off command does not fit beside the route in one working
session, so these groups ran on the final layout, each with its own output
folder: ``signoff run --only timing,ir,crossings`` (55 minutes) and
``--only routing,drc,lvs`` (60 minutes), at 6 jobs each. The first ends in SIGNOFF
FAIL only because the pending rows for IR drop and exceptions have nothing
left under them. Both rows are now removed.

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 14
   * - crossings
     - fail, reset synchronizers not listed for ``shift``
     - pass, 10 of 10
   * - ir
     - 3.02% on VDD, 3.00% on VSS, at the register files
     - pass, 2.02% on VDD and 2.32% on VSS; only the stale pending row
       fails
   * - slack, setup at SS / TT / FF
     - -381.2 / -144.2 / -30.8 ps
     - -318.9 / -110.2 / -0.4 ps (2,814, 161 and 2 endpoints; TNS at SS
       -259 ns)
   * - slack, hold at SS / TT / FF
     - -11.2 / -21.9 / -32.8 ps
     - -16.9 / -24.4 / -34.5 ps (78, 186 and 408 endpoints), scan paths of
       the walker's FIFO and the tracker
   * - electrical
     - slew at 27 pins at SS, worst 0.391 ns
     - slew at 101 pins at SS, worst 0.379 ns at the pool's bank-mux
       inputs
   * - lvs
     - 2,114 shorts
     - 2,149 shorts
   * - clocks
     - clock slew at TT 67.0 ps at 18 pins; port skew 57.4 ps against
       42.65 at 72 registers
     - clock slew at TT 63.9 ps at 3 of 33,040 pins; port skew passes
   * - exceptions
     - 2 of 17 match no path
     - pass; only the stale pending row fails
   * - drc
     - 17 of 20 rule groups broken in 156 of 780 windows
     - 19 rules broken with 1,265 markers in 156 of 780 windows, among them
       V4.S.1-2-3 (447), M4.S.2 (272), M4.AUX.3 (210) and M4.S.1 (159)
   * - routing
     - did not finish (run 11: no open net, 4,168 shorts, 24,978 rule
       violations)
     - no open net of 152,450, 4,559 shorts, 26,613 rule violations (8,940
       end-of-line keep-outs on M2)
   * - parasitics, corners, constrained, sdc
     - pass
     - pass

The worst slew is on one net of the pool's bank mux (``net38370``), 42 fF
of routed wire driven by a buffer that the length limit added at
placement, with ten loads. Slew is repaired with placement parasitics
only, and nothing repairs it after global routing, so the margin of 20%
did not cover the routed wire here.

The project's own checks ran on the same layout. The scan shift carries
its pattern through all 16 chains (33,030 flops), the four-state reset
check finds none of 26 control outputs unknown, and the cell report gives
153,698 cells without fill, tap and decap (3.1 times the planned 50,000)
and 7.6% SLVT. The floorplan and chain check failed all 16 chains at the
scan-out gates, because the flow now buffers ``scan_en`` and the check
took the gate's enable only from the net named ``scan_en``. With the
enable traced back through buffers to the port (``e8db6a6``) it passes 11
of 11 on this layout, and a planted fault that cuts one gate from
``scan_en`` fails it.

Not checked
-----------

The other checks of the command (lock, size, structure, design, bench,
coverage, mutants, gatesim, equiv, rtl, placement, macros, grid, antenna,
power, goals and record) did not run on this layout, and ``make signoff``
was not run as a whole. The keep fix for the rtl check (``73c6d56``) came
after this run's synthesis. The figures at global routing come from a timing session of the flow on
the database after global routing (``estimate_parasitics
-global_routing``, the slow corner). Figures through the memories rest on
their typical-only views and are estimates.

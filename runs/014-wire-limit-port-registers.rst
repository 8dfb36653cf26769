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

Not checked
-----------

The figures at global routing come from a timing session of the flow on
the database after global routing (``estimate_parasitics
-global_routing``, the slow corner). Figures through the memories rest on
their typical-only views and are estimates.

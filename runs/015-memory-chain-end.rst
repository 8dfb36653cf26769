Run 15: memory clock chains that end at the pin
================================================

Run 14 lost 188 ps of setup between placement and global routing (-255.5 to
-443.9 ps at SS). Its global-route timing showed pool bank 2's clock pin
with 208 ps of slew, driven from ``clkbuf_memory_9_5`` at (87.5, 466.7) um
while the pin sits at (123.2, 514.7) um on the core's top edge. The flow
spread each memory's chain of clock buffers from the tap towards the pin
with the last buffer part way along, and then moved that buffer out of any
memory that it fell on, here to bank 1's far side. That left 84 um and
39.4 fF of wire on the last hop, which placement parasitics showed as a
13 ps late arrival and global-route parasitics as about 115 ps.

``flow/cts_post.tcl`` now places the first buffer of a chain beside its tap
and the last beside the pin, with the rest evenly between them and no hop
longer than 60 um (``7537dc1``). Run 15 took run 14's placed database (RTL ``88d385b``)
through the clock tree and global routing again with that change, at
4 threads (``FLOW_VARIANT=r14`` in a separate build). The figures after
global routing come from a timing session of the flow on the database with
global-route parasitics and the sign-off SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - last buffer of each memory chain to its clock pin
     - up to 84 um (pool bank 2)
     - 2.3 to 3.0 um, except 18 um on one context register file
   * - memory clock pin slew, SS, global-route parasitics
     - 208.2 ps at pool bank 2
     - 46.4 ps at most (a register file), 30.5 ps on the SRAMs
   * - setup after the tree's repair, placement parasitics
     - -319.9 ps
     - -319.0 ps (TNS -224.0 ns)
   * - setup after global routing, SS
     - -443.9 ps, TNS -332.9 ns
     - -296.6 ps, TNS -269.2 ns
   * - hold after global routing, SS
     - -28.3 ps
     - -29.5 ps
   * - slew violations after global routing, SS
     - 9, worst 612 ps
     - 1, 332 ps at a clock gate's scan enable in the parser
   * - register clock pins above 55 ps of slew, SS
     - 49
     - 42, worst 68.8 ps at ``u_rx_in.setup_pass[32]``
   * - port registers against their clock's mean, SS
     - 8.9 ps early to 34.6 ps late
     - 9.6 ps early to 34.9 ps late
   * - global routing
     - no overflow
     - no overflow after 9 extra iterations, 1,880,448 um

The chains now start higher in the tree (up to the root net for banks 0, 2
and 3 and the command table) and take up to 7 buffers. With placement
parasitics the three northernmost memories arrive 13 to 16 ps after their
leaves' flops, and with global-route parasitics the pool's pins sit at 532
to 557 ps. The worst path after global routing is again the pool's read
data into the walker's bytes-left register (``ent_left[24]``), which only an
RTL change can shorten. Nothing went through detailed routing or sign-off.
Figures through the memories rest on their typical-only views and are
estimates.

Clock leaves. The worst register clock pin after global routing,
``u_rx_in.setup_pass[32]`` at 68.8 ps, sits on a leaf whose buffer stood
37 um from the centre of its 12 flops. A second pass of the same kind
(flow of ``f6f06d2``) moves each leaf buffer that stands more than 15 um from the
centre of its sinks to that centre, which moved 104 buffers. After global
routing the worst register clock pin then has 59.9 ps of slew at SS (20
pins above 55 ps, against 42), setup is -287.2 ps (TNS -271.6 ns) and hold
-29.6 ps, with no overflow. The sign-off limit of 60 ps applies at TT, where
slews are lower than at SS.

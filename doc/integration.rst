Integration notes
=================

The NIC holds two ``sikkim_ddp`` engines, one for each 200 Gb/s port, built
from the same netlist. Each is a hard block whose west long edge abuts the
TCP offload engine and whose east long edge faces the host DMA, with the
register ring and scan on the south edge. The block takes its supply only
from the package bumps above it. This chapter gives what the chip around the
block must provide, and how you build and read the views that you receive.

Outline and pins
----------------

The abstract LEF (``sikkim_ddp.lef``, see `Views`_) is the source of every
coordinate. The die is 149.094 x 516.240 um with its origin at the south-west
corner, and it is fixed since the RTL freeze. The pins are placed at the
floorplan and do not move in later stages, so the spans below, read from the
LEF of run 22's layout, hold for every layout of the frozen outline. Each
signal pin is a 0.240 x 0.024 um rectangle at the die edge, on M4 on the long
edges and on M5 on the south edge. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``rsy_cfm_data``, ``rsy_cfm_ready``, ``rsy_cfm_valid``,
       ``rsy_req_data``, ``rsy_req_ready``, ``rsy_req_valid``
     - east
     - M4
     - y = 3.228 to 33.132
   * - ``cmd_data``, ``cmd_ready``, ``cmd_rsp_data``, ``cmd_rsp_ready``,
       ``cmd_rsp_valid``, ``cmd_valid``
     - east
     - M4
     - y = 33.372 to 87.852
   * - ``axi_bid``, ``axi_bready``, ``axi_bresp``, ``axi_bvalid``
     - east
     - M4
     - y = 88.140 to 90.924
   * - ``axi_wdata``, ``axi_wlast``, ``axi_wready``, ``axi_wstrb``,
       ``axi_wvalid``
     - east
     - M4
     - y = 183.324 to 312.924
   * - ``axi_awaddr``, ``axi_awid``, ``axi_awlen``, ``axi_awready``,
       ``axi_awvalid``
     - east
     - M4
     - y = 315.324 to 344.988
   * - ``rx_valid``, ``rx_ready``, ``rx_queue``, ``rx_bytes``, ``rx_seq``
     - west
     - M4
     - y = 183.372 to 205.068
   * - ``rx_data``
     - west
     - M4
     - y = 205.548 to 332.892
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y = 257.868 and 258.348
   * - ``ring_clk``, ``ring_id``, ``ring_in_data``, ``ring_in_valid``
     - south
     - M5
     - x = 15.468 to 57.084
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_rst_n``
     - south
     - M5
     - x = 58.236 to 95.340
   * - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - south
     - M5
     - x = 96.492 to 133.644

Bus bits run in index order from south to north on the long edges and from
west to east on the south edge. Signals use M1 to M7 only. M8 and M9 carry
nothing but the supply mesh, whose straps are the LEF's ``VDD`` and ``VSS``
pins: 1.6 um wide, one of each net every 5.4 um, horizontal on M8 and
vertical on M9. The LEF obstructs M1 to M7 over the whole die and leaves M8
and M9 to the pins.

Clocks and resets
-----------------

``clk`` (853 ps) clocks every unit but the ring node, and ``ring_clk`` (5 ns)
clocks the ring node. The two are asynchronous, and every path between them
goes through a synchronizer. In mode ``shift`` both are pulsed at 10 ns.
Drive ``clk`` and ``rst_n`` from the west edge at mid-height, where their
pins are.

Each reset asserts at once and is released inside the block through two
flops of its own clock, so you may assert and release either at any time,
for at least two cycles of its clock. The cycle-exact rules are in
Interface, Resets.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - first access after its release
   * - ``rst_n``
     - Drops ``rx_ready``, ``cmd_ready``, ``rsy_cfm_ready`` and
       ``axi_bready`` and every valid output, and loses queue state, commands,
       writes in flight, events, configuration and counters. The ring node
       keeps running and answers every access with status 1.
     - The engine first writes all 2,048 command slots empty, which takes
       2,048 core cycles with the ready outputs low. It then offers
       RESET_DONE on ``cmd_rsp_``. The first command is taken only after
       RESET_DONE has been taken, and the first beat once ``rx_ready``
       rises. Ring accesses are answered with status 1 until the node has
       seen the end of the initialization through its synchronizer, and
       normally from then on.
   * - ``ring_rst_n``
     - Stops the ring node and cuts its output, and loses a ring access in
       flight without a response. The core's configuration, counters and
       traffic are not touched.
     - The node drops the words that arrive up to the first ``ring_clk``
       edge after the release, and the data word of a packet whose header it
       dropped. A packet whose header arrives at the second edge is taken or
       dropped whole, and every packet whose header arrives from the third
       edge on is taken. A write that was in flight at the reset may or may
       not have been applied, so read the register back.

The order of release is free. You may release ``ring_rst_n`` first and poll
``STATUS`` until it answers with status 0, or release both together and wait
for RESET_DONE. You must reset or drain the host side's AXI interconnect
together with ``rst_n``, because a core reset abandons the bursts in flight,
and a response to one of them must not reach the engine after the release.
The ring master needs its own time-out, because a ring reset loses an access
without a response.

Port budgets
------------

Every output comes straight from a flop. Every input goes straight into a
flop, except that a ready input may drive the enables of its channel's
two-entry output buffer. The block is constrained and timed with the budgets
below, which are what the neighbours must meet. A budget counts from the clock edge
as it arrives at the block's registers on average, which the written SDC
names as the reference pin of each port delay (see `Views`_). An input must
arrive no later than the budget after that edge and must not change before
it. An output is valid from the block's pin and may use up to the budget
after the pin for the wire and the capturing flop's setup. Drive every input
with a cell no weaker than ``BUFx2_ASAP7_75t_L``, and load no output with
more than 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget, inputs and outputs
     - hold, inputs and outputs
   * - ``rx_``
     - ``clk``
     - 340 ps
     - 0 ps
   * - ``axi_``, ``cmd_``
     - ``clk``
     - 385 ps
     - 0 ps
   * - ``rsy_``
     - ``clk``
     - 465 ps
     - 0 ps
   * - ``ring_``
     - ``ring_clk``
     - 2.5 ns
     - 0 ps
   * - every port in ``shift``
     - ``clk`` or ``ring_clk`` at 10 ns
     - 2.5 ns
     - 0 ps

``rst_n`` and ``ring_rst_n`` are bounded to one core period from their pin
to the first synchronizer stage, with no hold check. In ``func`` the scan
ports carry no data. ``scan_in`` is bounded to one core period, and
``scan_out`` is held low by ``scan_en``.

The block's clock insertion is large, 498 ps on average at SS in run 23, so
the chip's clock tree must reach the neighbours' flops at about the same
time as the block's registers. The Liberty views carry that insertion in
their arcs, so a top-level timer that reads them sees the difference.

Stream
------

The engine reaches 200 Gb/s only when the offload engine delivers each
queue's beats in runs of at least 16 beats. A burst holds the beats of one
queue that are already inside the engine, and a change of queue ends it, so
shorter runs give shorter bursts. The write tracker has 64 entries, sized
from the sustained run with runs of 16 to 46 beats, in which bursts average
9 beats (see Specification, Bursts and tracker entries). Beats interleaved
one at a time are placed correctly, at a lower rate.

Back-to-back PDUs of 16 data bytes or less whose headers do not all start at
lane 0 of a beat are taken below the port rate (Interface, Stream input),
because a header that follows other bytes of its beat costs another pass
over the beat.

``rx_ready`` comes from a credit counter and can fall in any cycle. Size the
offload engine's skid buffer for the header-to-address bound of 871 cycles
in Interface, Writes, and not for the target of 14 cycles, which is missed
(see `Known misses`_).

Host write path
---------------

The AXI4 write channels carry no size, burst type, lock, cache or protection
signals. Tie them for INCR bursts of 32-byte beats (AWSIZE 5). Responses may
return in any order.

Queue manager
-------------

The command slot is ``{queue, CID[5:0]}``, so each queue can hold 64
commands at once. Keep CID[15:10] zero, and use CID[9:6] as the slot's
generation. Give a new command on a slot a generation that differs from the
one before it, for example by counting it up on each reuse, so that a late
PDU of the old command is not placed in the new command's buffer. The
generation has 4 bits, so it catches a late PDU only within 15 reuses of its
slot.

Write a command's SGE entries in list order, first entry first, with no other
SGE_WRITE between them, because the engine computes each entry's start offset
from the one written before it. Send the COMMAND_SETUP after the entries.

Set up a queue only while its stream is quiet. A QUEUE_SETUP takes effect
for the beats accepted after it, and beats accepted just before it may be
parsed with either setting (see Interface, Command port). The stream stops
for a few cycles at each setup.

A message sent behind a rejected one takes effect only once the REJECTED
response has entered the response queue, which waits for ``cmd_rsp_ready``
while the queue is full. Keep ``cmd_rsp_ready`` high, or wait for the REJECTED
response before you send traffic that depends on the messages behind it.

A COMMAND_SETUP or TEARDOWN applies to the PDUs whose headers are accepted
after it. A PDU that arrived in full before a teardown is written in full
before TEARDOWN_DONE. Leave a few cycles between a command's last PDU and its
teardown, and between a slot's last PDU and a setup that replaces its
command, because a header that waits in ingress behind small PDUs of its
queue may meet the newer state.

After a core reset, take RESET_DONE and then set up every queue and command
again. Tear a command down, and wait for TEARDOWN_DONE, before you reuse its
buffers.

Accept DATA_DIGEST_ERROR and NOT_PLACED events for any CID. Both are raised
from the PDU's own header, so they can name a command that was never set up
or that has already been torn down.

Firmware
--------

Answer each resync request with one confirmation that carries the request's
queue and sequence number. Set the reject bit when the candidate is not a PDU
boundary. The queue hunts again from its next beat. A queue has at most one
request pending, and confirmations that match no pending request are
dropped and counted.

Register ring
-------------

``ring_id`` is a strap that gives the engine its node number. Tie it
differently on the two engines, and keep it static while ``ring_rst_n`` is
high. The ring master must keep at most one request outstanding to each
node. The registers are listed in Interface, Register ring.

Scan
----

The 16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south
edge, each within one clock domain. Shift at 100 MHz with ``scan_en`` high
and both ``clk`` and ``ring_clk`` pulsed. Hold ``scan_en`` and ``scan_mode``
low in functional operation. The chains are stitched by the flow, so the
RTL drives ``scan_out`` low. In the layout each ``scan_out`` leaves through
an AND gate with ``scan_en``, so it stays low whenever ``scan_en`` is low.

Chain 15 holds the ring domain's flops and chains 0 to 14 the core's, from
west to east. In run 22's layout the core chains hold 2,354 or 2,355 flops
and the ring chain 174, so pad the ring chain's patterns to the longest
chain. The lengths follow the placement, so take them from the flow's
``scan_chains.txt`` report of the layout that you integrate. Every scan flop
inverts, so a chain of odd length returns the complement of what you shift
in.

In a capture cycle, pulse only one of ``clk`` and ``ring_clk``. The paths
between the two domains are timed only as crossings (within one shift
period, with no hold check), so a capture that pulses both clocks together
can take a wrong value from the other domain. Shift itself stays within one
domain in each chain, so both clocks may pulse together while ``scan_en`` is
high.

Supplies
--------

VDD and VSS enter only from the package's 50 um bump array, which carries
them alternately. The block has no supply pins on its edges. Its grid is fed
at two columns of bumps, at x = 49.547 um and x = 99.547 um (the die's
centre line less and plus 25 um), in rows at y = 25 + 50k um. The south-west
bump is VDD, 25 um from the south edge, and the nets alternate along each row
and column, so the west column starts VDD, VSS, VDD and the east column VSS,
VDD, VSS. The pads of the top row, at y = 525 um, overhang the north edge.
You must place the block so that these points fall on bumps of the right
net.

Each bump is assumed to land on a 20 um pad on M9. Every M9 strap of the
bump's net under the pad is a feed point, which gives 44 VDD and 38 VSS
feed points. They are listed in ``signoff/sikkim_ddp.toml``, and
``scripts/bump_sources.tcl`` prints them again from a database. Confirm the
pad size and its via stack to M9 before the chip's bump map is frozen.

The statement of work allows 3% of static drop on each rail at 1.25 times
the peak-workload power, and in a hierarchy that limit is shared out between
the levels, because their drops add. The block counts its own drop from the
bump pads. In run 14, the last layout that went through sign-off, the block
dropped 2.02% on VDD and 2.32% on VSS at the workload's own power, which is
2.53% and 2.90% at 1.25 times that power. The block therefore takes 2.90% of
the chip's 3%, and at most 0.10% (0.6 mV at 0.63 V) is left for the package,
the bumps and their pads. The hand-off IR report (see `Reports`_) gives the
figure for the layout that you receive. On run 22's layout, which has not
been through sign-off, it estimates 3.48% on VDD and 2.49% on VSS at the
workload's power, or 4.35% and 3.11% at 1.25 times, worst at the clock
buffers beside the context register files (23.7, 282.2 um). Until that is
mended the block alone takes more than the chip's 3%.

Views
-----

Build the views with ``make handoff``. The target builds every view and
report from the database of the final layout, ``6_final.odb``, and brings it
up to date through the flow first, so it runs from a clean checkout. While
misses stand, build from the best routed database of a variant instead, for
example ``make handoff FLOW_VARIANT=v HANDOFF_STAGE=5_4_eco``, which takes
that database as it stands. Each view is rebuilt only when the content of
its inputs changes, as the flow's stages are. Nothing of ``build/handoff`` is
committed. On run 22's global-route database the whole target took 27
minutes at 3 threads, of which each of the six timing sessions took about 3
minutes and the IR report 12, with at most 5.3 GB of memory.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - contents
     - how it is made
   * - ``sikkim_ddp.gds``
     - the layout, with the kit's cell layouts merged in and the memories as
       empty cells
     - the flow's ``6_final.gds``, or for another stage its DEF streamed by
       the flow's KLayout script
   * - ``sikkim_ddp.lef``
     - outline, signal pins with their layers and shapes, the M8 and M9
       straps as ``VDD`` and ``VSS`` pins, obstructions on M1 to M7
     - ``write_abstract_lef -bloat_occupied_layers``, with the straps made
       supply pins in the session and the M8 and M9 obstructions dropped
   * - ``sikkim_ddp_func_ss.lib``, ``_tt``, ``_ff``, and
       ``sikkim_ddp_shift_ss.lib``, ``_tt``, ``_ff``
     - timing model of the block in each mode at each corner, with clock
       latency in every arc
     - ``write_timing_model``, one corner in each session, from the mode's
       SDC without its driving cells and the corner's SPEF
   * - ``sikkim_ddp.v``
     - netlist of the logic, without taps, fill or decap
     - ``write_verilog -remove_cells``
   * - ``sikkim_ddp_physical.v``
     - netlist of every cell, with ``VDD`` and ``VSS`` connections
     - ``write_verilog -include_pwr_gnd``
   * - ``sikkim_ddp_ss.spef``, ``_tt``, ``_ff``
     - parasitics of every signal net
     - OpenRCX with the kit's extraction rules, or on a database without
       routed wires, the global route's estimate
   * - ``sikkim_ddp_func.sdc``, ``sikkim_ddp_shift.sdc``
     - the block's own clocks, port budgets, drivers, loads, derates and
       exceptions, as the SS session read them
     - ``write_sdc`` after ``constraints/func.sdc`` or
       ``constraints/shift.sdc``

The ``shift`` views differ from the ``func`` ones in their scan arcs.
``scan_en`` has timing arcs only in ``shift``, and ``scan_out`` has arcs
from ``clk`` or ``ring_clk`` and from ``scan_en`` only there. Each Liberty view is written in a session of
its own, because with several corners loaded the fast view gets the slow
corner's clock-to-output, which would hide hold misses at the top. The views
are written without the SDC's driving cells, because the timer would count
the clock port's driver (about 25 ps) into every arc. The SS and FF views use
the flow's Liberty, and the TT views the kit's typical Liberty. The kit has
one set of extraction rules, so the three SPEF files hold the same
extraction. In the written SDC each port delay names the register clock pin
nearest the mean arrival as its reference pin, so the file stands alone and
needs no script of the project.

Reports
-------

``make handoff`` also writes two reports into ``build/handoff/reports``. They
describe the layout for integration and judge nothing. Sign-off is the
``signoff`` command's alone.

``timing_MODE_CORNER.txt`` gives, for each mode at each corner, the worst and
total setup and hold slack, the worst slack of each path group, the worst
setup and hold slack of each interface against its budget, and the clock
arrival at the port registers against each clock's mean, with the worst path
of each group after the summary.

``ir.txt`` and ``ir.png`` give the static drop on each rail at the peak
workload at SS, with the worst cell and its place, the drop at 1.25 times
the power, and a map of each rail's drop on M1 (VDD left, VSS right). The
analysis uses the sign-off configuration's feed points and the
specification's fixed power for each memory (6 mW for each 2048x39 and
256x128, 2 mW for each 32x46). The activity comes from the bench's
``+test=peak`` run on the RTL: each flip-flop of the netlist takes the
activity of the register it is named after, the input ports take their own,
and the timer carries the activity through the gates between them. A
gate-level run of the whole netlist would need several GB more memory than
the flow's sessions. The drop is therefore an estimate, close to but not the
same as the ``signoff`` command's, which simulates the final netlist.

Known misses
------------

The block is not signed off. Build the views from the best routed database
until it is, and expect these misses in them. Each stands in
``signoff/pending`` with its latest figure.

.. list-table::
   :header-rows: 1

   * - miss
     - latest figure
     - what it means for integration
   * - setup at SS
     - -27.7 ps at 16 endpoints on run 39's routed layout of ``d0f4055``
       after its ECO, four of the five worst from ``axi_wready`` into the W
       output register; the current RTL is routed (run 40), at -32.2 ps
       on global-route parasitics, and not yet signed off
     - the ``axi_wready`` paths start at a port, so until they close the
       block needs ``axi_wready`` up to 27.7 ps earlier than its input
       budget; the rest are inside the block, so the Liberty views do not
       show them, and the timing reports do
   * - hold at FF
     - -4.9 ps at one endpoint in the tracker on run 39's routed layout
       after its ECO
     - none at the ports
   * - header-to-address latency
     - a bound of 871 cycles against 14, and 284 reached in ``+test=walks``
       at ``469de2f`` behind full beats over one-byte SGE entries with
       setups of the header's queue offered on ``cmd_`` (270 with a quiet
       ``cmd_``, 61 with 2-byte PDUs that each walk 3 entries after a 4 KiB
       PDU and 61 to 64 with their host buffers at random offsets, 29 in
       interleave, 20 in peak)
     - size the offload engine's skid buffer to 871 cycles
   * - stream rate for small PDUs
     - 85.2, 95.4 and 149.9 Gb/s for back-to-back PDUs of DATAL 1, 4 and
       16 against the port's 200 Gb/s
     - a queue of such PDUs backs up into the offload engine
   * - slot message order
     - a header accepted up to 15 cycles before a setup can meet the new
       command when it waits in ingress behind small PDUs, and beats up to
       12 cycles after a teardown can still be placed; a beat held in
       ingress for more than 17 edges before a teardown could be dropped,
       though no bench run showed one
     - keep a few cycles between a command's last PDU and its teardown or
       replacement
   * - cell count
     - 159,980 synthesized in run 40, against the statement's estimate of
       50,000
     - the power figures include every cell

Estimates
---------

The kit has only typical views of the SRAM macros, which carry a 10% derate
in timing and no power. Figures that rest on them are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - setup slack of the SGE walk and of every path through a macro
     - typical view with a 10% derate, at the slow and fast corners
   * - macro power, 60 mW in all
     - the statement of work's 6 mW and 2 mW a macro
   * - static drop in the north region
     - the macro power above
   * - timing arcs of the hand-off Liberty through the macros
     - typical view with a 10% derate, at every corner

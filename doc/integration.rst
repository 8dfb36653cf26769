Integration notes
=================

The NIC holds two ``sikkim_ddp`` engines, one for each 200 Gb/s port, built
from the same netlist. Each is a hard block whose west long edge abuts the
TCP offload engine and whose east long edge faces the host DMA, with the
register ring and scan on the south edge. Pin sides, outline and port budgets
are given in Specification, Floorplan and Specification, Timing margins. This
chapter lists what the chip around the block must provide for the block to
meet its specification.

Stream
------

The engine reaches 200 Gb/s only when the offload engine delivers each
queue's beats in runs of at least 16 beats. A burst holds the beats of one
queue that are already inside the engine, and a change of queue ends it, so
shorter runs give shorter bursts. The write tracker has 64 entries, sized
from the sustained run with runs of 16 to 46 beats, in which bursts average
9 beats (see Specification, Bursts and tracker entries). Beats interleaved
one at a time are placed correctly, at a lower rate.

``rx_ready`` comes from a credit counter and can fall in any cycle. The
offload engine's skid buffer is sized to the latency target of 14 cycles in
Interface, Writes. Note that the target is not yet met. At commit ``3bd43ac``
the worst latency is 22 cycles, so a skid buffer of that size would be too
small for the current RTL.

Host write path
---------------

The AXI4 write channels carry no size, burst type, lock, cache or protection
signals. Tie them for INCR bursts of 32-byte beats (AWSIZE 5). Responses may
return in any order.

A core reset abandons the bursts in flight. You must reset the host side's
AXI interconnect together with ``rst_n``, or drain it before ``rst_n`` is
released, so that no response of an abandoned burst reaches the engine after
the reset (see Interface, Resets).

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
parsed with either setting (see Interface, Command port).

After a core reset, take RESET_DONE and then set up every queue and command
again. ``cmd_ready`` stays low until RESET_DONE has been taken. Tear a
command down, and wait for TEARDOWN_DONE, before you reuse its buffers.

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
node. A ring reset alone loses an access in flight without a response, so
the master needs its own time-out.

Scan
----

The 16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south
edge, each within one clock domain. Shift at 100 MHz with ``scan_en`` high
and both ``clk`` and ``ring_clk`` pulsed. Hold ``scan_en`` and ``scan_mode``
low in functional operation. The chains are stitched by the flow, so the
RTL drives ``scan_out`` low. In the layout each ``scan_out`` leaves through
an AND gate with ``scan_en``, so it stays low whenever ``scan_en`` is low.

Chain 15 holds the ring domain's flops and chains 0 to 14 the core's. The
ring chain is more than ten times shorter than the others, so pad its
patterns to the longest chain. The lengths follow the placement, so take
them from the flow's ``scan_chains.txt`` report of the layout that you
integrate. Every scan flop inverts, so a chain of odd length returns the
complement of what you shift in.

In a capture cycle, pulse only one of ``clk`` and ``ring_clk``. The paths
between the two domains are timed only as crossings (within one shift
period, with no hold check), so a capture that pulses both clocks together
can take a wrong value from the other domain. Shift itself stays within one
domain in each chain, so both clocks may pulse together while ``scan_en`` is
high.

Supplies
--------

VDD and VSS enter only from the package's 50 um bump array, which carries
them alternately. The block has no supply pins on its edges. Its grid is
fed at two columns of bumps, at the points listed in Specification, Power
grid, and you must place the block so that those points fall on bumps of the
right net. The south-west feed point is a VDD bump, 25 um from the south
edge.

Each bump is assumed to land on a 20 um pad on M9. Confirm the pad size
and its via stack to M9 before the grid is frozen. M8 and M9 inside the block
carry power only. The block's drop limit is counted from the bump pads, and
the drop in the package and bumps is outside it.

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
     - typical view with a 10% derate

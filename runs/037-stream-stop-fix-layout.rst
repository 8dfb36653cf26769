Run 37: the stream-stop fix laid out, with the memory clock chains kept off the tree's buffers
===========================================================================================

Run 37 is ``make route NUM_CORES=12`` in a new clone of ``d0f4055``, on the
machine of run 36. It lays out the RTL that carries the stream-stop fix of
the command port, the remainder that the parser's rotate stage hands back,
the lane 0 beat that goes ahead of two unchecked headers, and the W output
register's clock gate enabled from flops. Three shorter runs came first:
the clock tree stage of ``f25091c`` on run 35's placement, placement and the
tree of ``8fa36a3``, which lacks the stream-stop fix, and the same of
``05cfb14``, which lacks the lane 0 rule and was stopped for ``d0f4055``
during its tree stage, whose own session ran to its end. CI runs and testbench helpers shared the
machine.

Memory clock chains
-------------------

Sign-off of run 35's route found 2.97% of static drop on one VDD rail by the
west edge, where a clock tree buffer with its dummy load and the first
buffers of two memory clock chains stood side by side. A chain's first
buffer stands at the driver of the tree net that feeds it, and the flow
moved a chain buffer clear of the others only when a memory had displaced
it. ``flow/cts_post.tcl`` now sends every chain buffer through the same
placement, which also keeps it two rows from the tree's ``clkbuf`` and
``clkload`` cells, since rows two apart share no rail.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - chain buffers
     - beside a tree buffer (within 4 um, same or next row)
     - setup after repair
     - hold after repair
   * - run 35, ``a809e1b``
     - 56
     - 24
     - -97.8 ps
     - +9.5 ps
   * - run 35's placement, ``f25091c``, 4 threads
     - 55
     - 2
     - -98.2 ps
     - +9.5 ps
   * - ``8fa36a3``, 8 threads
     - 54
     - 1
     - -70.6 ps
     - +9.6 ps
   * - ``05cfb14``, 12 threads
     - 63
     - 4
     - -50.9 ps
     - +9.8 ps
   * - run 37, ``d0f4055``, 12 threads
     - 56
     - 6
     - -59.7 ps
     - +9.6 ps

The static drop itself needs a routed layout and sign-off, which this run
has not reached.

The parser's PDU-end facts
--------------------------

Branch ``small-pdus-2`` (``611ffec``) takes back-to-back PDUs of DATAL 8 to
223.6 Gb/s and DATAL 16 to 136.2 Gb/s, against 198.9 and 115.4 on
``05cfb14``. It registers the end of every lane's PDU with the waiting pass
and the locate input, 448 bits each, and CI's floorplan check rejects its
netlist:

::

  FAIL utilization: 1 problem(s)
    starting utilization 54.54% on the frozen core, outside 48% to 48% + 6

It is not merged. Its lane 0 rule alone (``23bee8f``, merged in
``d0f4055``) takes DATAL 8 to 223.5 Gb/s with no growth.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``8fa36a3``, 8 threads
     - ``05cfb14``, 12 threads
     - run 37, ``d0f4055``, 12 threads
   * - synthesis
     - 154,610 cells, 37,217 um\ :sup:`2`
     - 154,808 cells, 37,248 um\ :sup:`2`
     - 154,377 cells, 37,224 um\ :sup:`2`
   * - floorplan
     - 25,326 um\ :sup:`2` of cells
     - 25,357 um\ :sup:`2` of cells, 53.33% at start
     - 25,333 um\ :sup:`2` of cells, 53.30% at start
   * - placement repair
     - setup -160.9 ps before repair, +8.6 ps after, 7.5% SLVT
     - setup -266.1 ps before repair, +14.2 ps after, 161,792 cells,
       25,809 um\ :sup:`2`, 8.1% SLVT
     - setup -168.5 ps before repair, +19.9 ps after, 161,602 cells,
       25,803 um\ :sup:`2`, 8.1% SLVT
   * - clock tree
     - ``clk`` at SS 455.9, 507.5 and 579.1 ps (min, mean, max), spread
       123.2 ps; port registers 9.5 ps early to 62.3 ps late; setup
       -172.4 ps before repair, -70.6 ps after; hold +9.6 ps after 5,382
       hold buffers
     - ``clk`` at SS 458.2, 501.5 and 544.6 ps, spread 86.5 ps; port
       registers 6.2 ps early to 43.4 ps late; setup -189.6 ps before
       repair, -50.9 ps after; hold +9.8 ps after 4,356 hold buffers
     - ``clk`` at SS 461.4, 496.0 and 557.7 ps, spread 96.2 ps; port
       registers 9.9 ps early to 30.2 ps late; setup -158.2 ps before
       repair, -59.7 ps after; hold +9.6 ps after 4,541 hold buffers
   * - global routing and its repair
     - not run
     - not run
     - running when the session's work was landed

On ``d0f4055`` the tree's post-processing brings every port register of
``clk`` to within 9.9 ps early and 30.2 ps late of the mean at SS, with
placement parasitics, against the 42.65 ps that sign-off allows and the
87.5 ps of run 35, and the spread of ``clk`` is 96.2 ps against the budget
of 100 (137.4 ps in run 35):

::

  cts_post: before, 1144 port registers of clk, from 15.1 ps early to 30.6 ps late against the mean
  cts_post: after delaying 469 behind 54 buffers, 1144 port registers of clk, from 9.9 ps early to 30.2 ps late against the mean

The run was not repeated on the same RTL, so how much of the gain over run
35 comes from the chain buffers' new places and how much from the changed
placement is not known.

Not run
-------

Global routing of ``d0f4055`` was running when the session's work was
landed, and it stops with the session. Detailed routing, the ECO, the final
stage and the sign-off command have not run on this RTL, so it has no
figure for routed timing, hold at every corner, port skew, DRC, LVS or the
static drop. The peak workload's power, which rises with the rate of small
PDUs, was not taken again. Where a chain buffer still stands beside a tree
buffer (6 of 56), a buffer added after the chains, or legalization, put it
there; that was not traced.

Run 32: make signoff from a clean checkout of 5fb1ee3
=====================================================

Run 32 is ``make signoff NUM_CORES=12`` in a new clone of ``5fb1ee3`` with
an empty build folder, on a machine whose build cache was gone. It carries
every fix of run 31 and the W output register gated by ``word_taken``
again (``fab4d3c``). ``bf9b79f``, which only makes the sign-off script
fail on SIGNOFF OPEN, landed while it ran. One CI run and two short
synthesis and timing sessions on 3 cores ran beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 8 min
     - 145,905 cells, 35,481 flops
   * - floorplan
     - 4 min
     - outline as frozen
   * - global placement
     - 19 min
     -
   * - placement repair
     - 12 min with detailed placement
     - setup -215.2 ps before repair, -38.5 ps after (6 endpoints, TNS
       -0.13 ns), 153,563 cells, 24,452 um\ :sup:`2`
   * - clock tree
     - 64 min
     - ``clk`` at SS 473.0, 519.0 and 562.2 ps (min, mean, max), spread
       89.2 ps, and 95.2 ps around 523.1 ps after the port registers'
       delays (FF 53.1 ps); setup -115.7 ps after repair, hold +8.7 ps
       after 4,797 hold buffers (3,151 functional, 1,499 scan, 147 memory)
   * - global routing and its repair
     - 42 min
     - no overflow, 1,996,300 um, M3 fullest at 62.4%; setup -106.4 ps
       before repair, -78.3 ps after (TNS -13.6 ns, 993 endpoints), hold
       +10.0 ps after 499 more hold buffers, ``clk`` spread 113.5 ps at SS
       around 516.0 ps
   * - detailed routing
     - 2 h 21 min
     - 0 violations after 7 iterations (2 h 8 min at 12 threads), peak
       48.9 GB with up to 17 GB of swap
   * - ECO
     - stopped after 37 min
     - setup -86.0 ps before (889 endpoints), -82.2 ps after the Vt swaps
       (165 endpoints); hold -13.4 ps before; stopped in its detailed
       routing by DRT-1231

Placement meets its target of -43 ps, with 34 ps less margin than run 31
(-4.5 ps). The worst paths are the SGE pool's read data into the walker's
entry tests (``s_left``, ``pc_more`` and ``pc_stop``). The tree is the
tightest yet: the ``clk`` spread after it is 89.2 ps against run 31's
129.0 ps, inside the specification's 100 ps, and 113.5 ps after global
routing.

::

  place_repair: before repair, worst setup slack -215.2 ps, total -86274.6 ps
  clock_report: clk        slow       35303     484.8     523.1     580.0      95.2
  route_post: before repair, setup -106.4 ps (TNS -27.3 ns, 1339 endpoints), hold -2.4 ps (TNS -0.0 ns, 24 endpoints), 0 slew and 0 capacitance misses
  route_post: after timing repair, setup -78.3 ps (TNS -13.6 ns, 993 endpoints), hold 10.0 ps (TNS 0.0 ns, 0 endpoints), 0 slew and 0 capacitance misses
  clock_report: clk        slow       35303     459.5     516.0     573.0     113.5

Setup at global routing
-----------------------

A scratch session on the global-route database (global-route parasitics,
propagated clocks) groups the violating endpoints by unit:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - ``u_regs``
     - event counters (``u_regs.g_counter``)
     - -78.3
     - 48
   * - SGE pool
     - walker
     - -60.4
     - 58
   * - command lookup
     - SGE pool address
     - -46.1
     - 52
   * - walker
     - walker
     - -44.1
     - 445
   * - parser
     - parser
     - -33.4
     - 247

The worst path runs from ``u_regs.increment[0][0]`` into bit 30 of the
first event counter. Its logic is the counter's carry, 18 OR gates in a
row (795 ps from the clock pin). The launching flop sits on a leaf of the
register tree at 566.9 ps, and the counter's flops behind their clock gate
at 470.1 ps, so the capture comes 96.8 ps early. The counters were not
among run 31's worst groups. Both the chain and the skew are causes, and
either fix alone would clear this path.

Synthesis leaves little room for wires and skew on these paths. With
ideal clocks and no wires, the synthesized netlist's worst slack is
+13.1 ps (``s_left``), and 2,253 endpoints have less than 200 ps. The
counters' carry is mapped as a chain although the flow maps adders to a
Kogge-Stone carry tree. A likely cause, not yet tested, is that ABC's
speed script recovers area on every path shorter than the longest one. A
synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 550 ps gave a netlist of the
same size and area (145,905 cells, 35,990.6 um\ :sup:`2`), because that
script has no step that reads the delay target. The period given to ABC
does not steer its mapping, so a shorter logic depth needs a change to the
script or to the RTL of these paths.

Detailed routing
----------------

The full route finished with no violation, the first route of this block
to do so. The four M4 spacing violations at the SGE pool's ``rd_out[0]``
pins that runs 29 and 30 kept are gone with the pool's south row one M4
track lower (``abe0b9e``). The router used the machine's memory to the
full and swapped up to 17 GB, which made the second and third iterations
about twice as long as run 31's.

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations after it
     - run 31
   * - pin access
     - 8 min 29 s
     -
     -
   * - 0
     - 36 min 16 s
     - 45,338
     - 29 min 38 s, 46,371
   * - 1
     - 58 min 26 s
     - 4,125
     - 31 min 50 s, 4,757
   * - 2
     - 21 min 7 s
     - 2,569
     - 10 min 47 s, 2,539
   * - 3
     - 8 min 0 s
     - 65
     - stopped
   * - 4 and 5
     - 55 s
     - 6
     -
   * - 6
     - 2 min 16 s
     - 0
     -

::

  [INFO DRT-0195] Start 6th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 20:33:53, elapsed time = 02:08:14, memory = 40581.76 (MB), peak = 47726.24 (MB)

ECO and final layout
--------------------

The ECO stage read the routed layout's own extraction. Setup is -86.0 ps
there, hold -13.4 ps at 222 endpoints and 28 pins miss slew. Four rounds
of Vt swaps moved 2,146 cells to SLVT and brought setup to -82.2 ps at 165
endpoints. Swaps cannot help the worst path, the counter carry, whose
cells are SLVT already. The stage then split 7 long wires, gave one late
port register's leaf buffer SLVT and repaired hold, which changed 469
nets in all.

::

  eco: before setup      889 endpoints, worst   -86.0 ps, total  -10972.5 ps
  eco: before hold       222 endpoints, worst   -13.4 ps, total    -668.3 ps
  eco: swapped setup      165 endpoints, worst   -82.2 ps, total   -2337.8 ps
  eco: 2147 cells swapped in place, 235 cells new, resized or moved, on 469 nets
  [ERROR DRT-1231] Pin u_placement.u_writer.u_tracker.g_entry\[58\].addr\[17\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 316 route_retry: DRT-1231 names no pin with a routed net: DRT-1231

Its detailed routing stopped 15 min into the first iteration, with the
router at 46 GB. The router found no access point for the scan-enable pin
of a tracker flop. ``flow/route_retry.tcl`` destroys the wires of the net
that such a pin is on and routes again, but it found no pin by the name
that the message gives, so the stage failed as it should. Why the name
did not match (the escaped brackets are the likely reason) and why that
pin lost its access point were not examined before the session ended.
The stage is scripted and starts again from the routed database, which is
kept in the build folder.

Not run
-------

The final layout, the sign-off command on it and the project's own checks
on it were not run, because the ECO stage failed. So the routing, IR and
rtl rows in ``signoff/pending`` are still judged on the earlier layouts,
and the routed figure here is the router's own count, not sign-off's
routing check.

Run 35: the port-defect fixes, laid out with the pool's bank muxes held
=====================================================================

Run 35 is ``make route NUM_CORES=12`` in a new clone of ``a809e1b`` on the
machine of run 34, whose build cache held run 34's databases. It lays out
the RTL of the port-defect fixes (merged in ``cb17a66``) with one flow
change, ``flow/pool_mux_place.tcl``, which holds the SGE pool's bank muxes
between their banks and their loads before placement repair. CI runs and
a testbench helper shared the machine on 3 cores.

The bank muxes
--------------

Run 34 placed this RTL at -87.7 ps after repair. Its worst path ran from
``rd_out[58]`` of pool bank 2 (y = 431 um) through three wire buffers to
its bank mux at y = 137 um, and through three more to the OR4 that the mux
feeds at y = 334 um. The mux stood there already after detailed placement,
together with the buffers that timing-driven global placement had kept,
so the one-hot bank selects, which fan out to about 126 muxes each, had
pulled it away from both ends of its path.

``flow/pool_mux_place.tcl`` finds every first gate after a bank's read
data, and the first non-buffer loads behind it. A mux more than 10 um
outside the box of its bank pins and its loads moves to the nearest point
of that box outside the pool's macros. The buffers on the paths that it
changed are removed, the moved cells are legalized, and repair buffers the
wires again. On run 34's detailed placement (3 threads) it moved 62 of 784
muxes and removed 73 buffers.

.. list-table::
   :header-rows: 1

   * - placement of the port-defect fixes
     - before repair
     - after repair
   * - run 34, ``d4f8e3a``, 4 threads
     - -364.7 ps
     - -87.7 ps (26 endpoints)
   * - run 34's placement with the mux move, 3 threads
     - -364.7 ps
     - -37.5 ps (27 endpoints)
   * - run 35, ``a809e1b``, 12 threads
     - -118.0 ps
     - +15.4 ps (0 endpoints)

::

  place_repair: before repair, worst setup slack -118.0 ps, total -50034.0 ps
  pool_mux_place: 64 of 784 bank muxes moved, 2141 um in all; 94 buffers on their paths removed
  place_repair: after the bank muxes' move, worst setup slack -231.9 ps
  after repair:  worst setup slack 15.4 ps, total negative slack 0.0 ps, 0 violating endpoints, slow corner

The move costs slack at first, because the unbuffered wires are slow, and
repair then gains it back.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 5 min
     - 153,830 cells, 37,149 um\ :sup:`2`
   * - floorplan
     - 3 min
     - outline as frozen, 53.20% at start, 37,273 scan flops
   * - global placement
     - 16 min
     -
   * - placement repair
     - about 20 min with detailed placement
     - setup -118.0 ps before repair, +15.4 ps after, 151,458 cells
       without fill, tap and decap, 25,487 um\ :sup:`2` (53.5%), 7.5% SLVT
   * - clock tree
     - 42 min
     - ``clk`` at SS 442.4, 498.4 and 556.1 ps (min, mean, max), spread
       113.7 ps, and 137.4 ps after the port registers' delays; setup
       -241.3 ps before repair and -97.8 ps after, hold +9.5 ps after
       4,894 hold buffers (3,268 functional, 1,481 scan, 145 memory)
   * - global routing and its repair
     - 36 min
     - no overflow, 2,053,121 um, M3 fullest at 63.3%; setup -108.4 ps
       before repair (TNS -19.4 ns, 1,015 endpoints), -44.5 ps after (TNS
       -2.2 ns, 265 endpoints); hold +7.0 ps after 428 more hold buffers;
       ``clk`` spread 142.4 ps at SS around 507.9 ps
   * - detailed routing
     - 2 h 9 min
     - 0 violations after 8 iterations at 12 threads, peak 47.1 GB with
       up to 16.8 GB of swap

Setup after global routing is 34 ps better than run 32's (-78.3 ps). The
bank-mux paths no longer lead, but the pool's read data into the walker is
still the worst group. Grouped by unit on the global-route database with
propagated clocks and placement parasitics:

::

   worst_ps  count    total_ps  from                                     to
      -42.5    103     -1071.2  u_placement.u_walker.u_pool              u_placement.u_walker
      -39.0      2       -48.8  u_ingress.u_rx_in                        u_ingress.u_rx_in
      -28.2      6       -56.3  u_ingress.u_rx_in                        u_ingress.u_parser
      -27.5      9      -121.5  u_placement.u_walker                     u_placement.u_walker.u_pool

The clock tree misses its budgets. The spread at SS is 113.7 ps after the
tree (run 32: 89.2 ps), and the port registers of ``clk`` come up to 87.5
ps after their mean, against 42.65 ps, where the delays of the tree's
post-processing reach only early registers:

::

  cts_post: after delaying 797 behind 102 buffers, 1138 port registers of clk, from 14.7 ps early to 87.5 ps late against the mean

Detailed routing
----------------

The first detailed route was stopped after 12 minutes, in its first
iteration at 12 GB, by a memory guard of the session that did not know the
router's process name. That guard is no part of the flow. The route was
started again from the global-route database.

The second route ended with no violation at the router after 8
iterations. Its first iteration took 41 min and its second 59 min, longer
than run 32's, because the router's 47 GB went partly to swap while CI ran
beside it.

::

  [INFO DRT-0199]   Number of violations = 47993.
  [INFO DRT-0199]   Number of violations = 5204.
  [INFO DRT-0199]   Number of violations = 2796.
  [INFO DRT-0199]   Number of violations = 75.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 20:15:00, elapsed time = 02:09:19, memory = 38915.07 (MB), peak = 47117.30 (MB)

ECO
---

The ECO stage ran on the routed database up to ``5_4_eco_placed.odb``
(8 min at 12 threads). On the extracted wires, setup misses by 70.2 ps at
431 endpoints, against run 32's 86.0 ps at 889. Vt swaps of 1,708 cells
leave 3 endpoints at -43.1 ps, and one split wire -20.2 ps, which is
optimistic because the new nets are not yet routed. Hold repair added 275
buffers.

::

  eco: before setup      431 endpoints, worst   -70.2 ps, total   -6866.4 ps
  eco: before hold       115 endpoints, worst    -7.4 ps, total    -218.1 ps
  eco: swapped setup        3 endpoints, worst   -43.1 ps, total     -75.8 ps
  eco: split  setup        3 endpoints, worst   -20.2 ps, total     -45.7 ps
  eco: 1726 cells swapped in place, 276 cells new, resized or moved, on 551 nets

The stage also reports the 128 ``stored`` registers of the command port's
two slots (``u_cmd_port.g_slot[0]`` and ``g_slot[1]``) 55 to 68 ps after
the mean ``clk`` arrival, against the 42.65 ps that sign-off allows port
registers. They hang on the slots' gated clocks, whose buffers the stage
moves to SLVT, which is not enough. The tree's post-processing delays
only early port registers, so these need a fix in the tree stage.

The ECO's detailed routing of the 551 nets was not started, because the
session ended.

Not run
-------

The ECO stage, the final stage, the sign-off command and the project's own
checks on the layout were not run, so this RTL has no sign-off figure yet
(setup and hold at every corner, port skew, DRC, LVS, the static drop over
the peak traffic window). The late
port registers were not traced to their leaves.

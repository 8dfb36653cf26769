Run 12: make signoff from a clean checkout
==========================================

Run 12 is ``make signoff FLOW_VARIANT=r12 DRAFT_ROUTE=1 NUM_CORES=12`` in
a clean checkout, with the RTL of ``88d385b`` (the frozen RTL and the
generation fix of review row R22). It was started at ``f258ae3``, reached
global routing with no overflow (placed WNS -191.0 ps, 126,572 cells
synthesized), and was run on from the clock tree once the fixes of run 11's
sign-off had landed (``4f935c3``, ``f6dd635``), as run 11's record gives.
The same checkout, updated to ``6a43d17``, then took that database through
the draft route, the final report, GDS and into the sign-off command. It is
the first run of ``make signoff`` from a clean checkout to GDS.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - first iteration, 12 threads
     - 2 h 03 min
     - 2 h 00 min
   * - peak memory
     - 46.9 GB
     - 47.5 GB
   * - violations after it
     - 45,871
     - 47,109
   * - largest kinds
     - end-of-line keep-out on M2 8,835
     - recheck on M2 9,229, end-of-line keep-out on M2 9,156, shorts on
       M2 2,268 and on M5 1,675
   * - wirelength
     - 1,568,692 um
     - 1,595,133 um, 1,722,272 vias

The final report took 16 minutes and the GDS 45 seconds.

Sign-off
--------

The command ran at 12 jobs. The machine stopped while the command was in
its routing check, after about two hours, and its build folder was lost
with it: there is no verdict line, no ``report.json`` and no
``runs/signoff.csv`` from this run, and the layout picture that the final
stage drew was lost too. The results below are those that the command had printed before it stopped.
The routing, goals and record checks and the project's own checks after the
command (floorplan and chains, cell report, clock report, scan shift,
four-state reset) did not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause, and the fix since
   * - size, design, structure, bench, placement, coverage, equiv, mutants,
       grid, macros, power, parasitics, corners, constrained, sdc
     - pass
     -
   * - crossings
     - fail: the reset synchronizers are not listed for ``shift``
     - the crossing entries named ``func`` alone; ``e196b7f`` lists them
       for both modes, and ``signoff run --only crossings`` on this layout
       then passed 10 of 10
   * - exceptions
     - 2 of 17 match no path, the bound and the hold false path to
       ``scan_out`` in the functional constraints
     - ``e196b7f`` times ``scan_out`` as an output instead (at most 100 ps
       before the chain clock, at least 0), and the early check then passed
       exceptions, constrained and sdc; not yet run on a routed layout
   * - slack
     - setup at SS -381.2 ps (2,750 endpoints, TNS -410.5 ns), at TT
       -144.2 ps, at FF -30.8 ps; hold at SS, TT and FF -11.2, -21.9 and
       -32.8 ps (8, 55 and 229 endpoints) on the tracker's scan paths; in
       ``shift`` removal now passes and hold misses only at those paths
     - the SGE pool into the walker's entry arithmetic, with the pool
       clocked 145 ps after its nearest leaf; the memory clock chains of
       ``a6830e2`` (run 13) move the worst path into the walker; no ECO ran
       on the draft
   * - electrical
     - slew at SS at 27 pins, worst 0.391 ns at the enable of a clock gate
       of the write-data store (``u_writer.u_wdata.g_word[8]``); the scan
       ports now pass
     - ``26eefe3`` repairs slew with 20% of the limit in hand after the
       tree and before global routing
   * - clocks
     - clock slew at TT 67.0 ps at 18 pins (worst at
       ``u_tracker.g_entry[2].addr[5]``); skew to the port registers at SS
       57.4 ps against 42.65 at 72 of 1,133 registers, and 42.657 at one at
       TT
     - leaves far from their flops, which the leaf split of ``a6830e2``
       answers (run 13: 6 leaves above 55 ps at SS); the command port's
       slot registers are clocked early, behind the slot clock gates and
       their clones, which is open
   * - ir
     - 3.02% on VDD and 3.00% on VSS against 2.4%, at register file slice 1
       (18.12, 258.3 um)
     - ``c236f56`` gives the register files their own M5 straps; on this
       placement with only the memories drawing, their worst drop fell from
       11.8 to 4.2 mV; not yet run through sign-off
   * - drc
     - 17 of 20 rule groups broken in 156 of 780 windows, among them M4.S.2
       (196), M4.S.1 (157), M4.AUX.3 (149) and M5.S.2 (74)
     - one routing iteration
   * - lvs
     - 2,114 shorts
     - one routing iteration
   * - rtl
     - ``axi_bready``, 6,195 of 33,127 registers and 5 address inputs of the
       command table differ
     - as in run 11, not yet traced
   * - gatesim
     - the synthesized netlist fails only from all ones, the final netlist
       from the three random starts and all ones
     - review row R23

Not checked
-----------

The routing, goals and record checks of the command and the project's own
checks did not run on this layout. Figures through the memories rest on
their typical-only views and are estimates.

Run 11: draft route, GDS and the first full sign-off run
=========================================================

Run 11 took run 10's database after global routing (RTL ``29d4cc2``, the
layer adjustments of ``flow/route_pre.tcl``) through a draft route
(``DRAFT_ROUTE=1``, one iteration of detailed routing at 12 threads), fill,
the final report and GDS, and then ran the whole sign-off command on it
with ``make signoff``. It is the first layout of the block with a GDS and the
first full sign-off run. The layout is not clean, so the run shows which
checks the routed block meets and which misses remain once the wires exist.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9, draft attempt (flat adjustment 0.25)
     - run 11 (0.6 on M2, 0.45 on M3)
   * - first iteration, 12 threads
     - 1 h 42 min
     - 2 h 03 min, with another flow beside it
   * - peak memory
     - 47.8 GB
     - 46.9 GB
   * - violations after it
     - 57,442
     - 45,871
   * - on M2
     - 31,144
     - 22,228
   * - shorts, all layers
     - 9,877
     - 5,924
   * - wirelength
     - 1,579,089 um
     - 1,568,692 um

The adjustments left 29% fewer violations on M2 and 20% fewer overall after
the first iteration. The final report took 14 minutes and the GDS 33 seconds.

Sign-off
--------

The command ran at 12 jobs with ``patience = 3`` and took 2 h 29 min. Its verdict is FAIL, partly because ten rows of
``signoff/pending`` (antenna, placement, grid, macros, parasitics, corners,
power, constrained, sdc, record) had nothing left under them, and the
command fails a row that covers no miss. Those rows are now removed. The
figures it recorded are in ``runs/signoff.csv``, which ``make signoff
RECORD=1`` has the command write.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, structure, design, bench, equiv, coverage, crossings, mutants
     - pass
     -
   * - antenna, placement, grid, macros, parasitics, corners, power,
       constrained, sdc
     - pass apart from the stale pending rows
     -
   * - slack
     - setup at SS -372.8 ps (2,985 endpoints, -445.5 ns); hold at SS, TT
       and FF -25.2, -26.8 and -35.3 ps (6, 30 and 251 endpoints); in
       ``shift``, hold -307.8 ps on paths between ``ring_clk`` and ``clk``
       and removal -63.5 ps at ``rst_n``
     - the walker's SGE pool into its entry arithmetic; no ECO ran; the
       shift constraints timed crossings and reset release as synchronous
   * - electrical
     - slew 0.695 ns against 0.32 at the enables of two cloned slot clock
       gates (35 pins at SS); 32 scan ports meet logic with no buffer
     - setup repair cloned the gates 220 um from their enables, and the
       chains are stitched after the flow buffers its ports
   * - clocks
     - clock slew at TT 78.1 ps against 60 at 136 of 32,764 clock pins
     - a leaf buffer of the command port's gated stage clock 110 um from
       its flops
   * - exceptions
     - 2 of 11 exceptions match no path: the bound and the hold false path
       to ``scan_out`` in the functional constraints
     - the scan outputs leave through gates that ``scan_en`` holds low in
       that mode
   * - ir
     - 3.03% on VDD and 3.01% on VSS against 2.4%, only at the three
       register files of the context store (worst slice 1 at 18.1, 258.3
       um); the worst standard cell drops 2.1%
     - each register file draws its fixed power at one supply node, on the
       west edge far from both columns of feed points
   * - routing
     - no open net of 148,006, but 4,168 shorts and 24,978 rule
       violations, 8,835 of them end-of-line keep-outs on M2
     - one routing iteration
   * - drc
     - 16 rules broken in the 156 windows checked (of 780), such as M4.S.2
       (169), M4.AUX.3 (148) and M4.S.1 (128)
     - one routing iteration
   * - lvs
     - 2,015 shorts, VDD to VSS among them
     - one routing iteration
   * - rtl
     - ``axi_bready``, 5,938 registers and 5 macro address bits differ; 195
       RTL registers and 67 netlist registers have no partner
     - the flip-flops that synthesis merged are not partnered, as in run 8
   * - goals
     - header latency 23 cycles against 14
     - ingress waits and second passes, and the placement backlog
   * - gatesim
     - every run fails from the random starts and from all ones with
       ``ring_out_valid high during ring reset``
     - review row R23

The project's own checks, which ``make signoff`` runs after the command,
were run by hand on the same layout while the command's routing check was
running: the floorplan and chain check (11 of 11), the cell report
(149,257 cells without fill, tap and decap, 7.3% SLVT, 51.7% utilization),
the scan shift on the final netlist (16 chains, 32,754 flops) and the
four-state reset check (none of 26 control outputs unknown) all passed. The
cell count is 3.0 times the planned 50,000, a miss that the cell report
states but does not fail on.

Fixes
-----

Four causes were fixed for the next run. The constraints for ``shift`` now
treat the two clocks as in functional mode, with crossings bounded to one
shift period and no hold check between them, and bound the reset inputs to
one shift period with no hold check. Integration says that a capture pulses one clock at a time. Timed
again on this layout (``signoff run --only slack`` with those constraints),
``shift`` misses hold only at 15 scan inputs (up to -76 ps at SS) and at the
functional paths that miss in ``func``. The flow now times hold from
``scan_in`` after the clock tree, so that its hold repair covers those
inputs, which the functional constraints had left out. It also repairs slew
again after setup repair at the clock tree, and buffers every scan port
before global routing (``flow/scan_out_gate.tcl``). On run 12's database
after the tree, that buffered 33 ports and cut the slew violations from 35
to 1, a clock net, with WNS and hold unchanged.

Run 12 is the current RTL (``88d385b``) from a clean checkout of ``f258ae3``, which reached
global routing with no overflow (placed WNS -191.0 ps, 126,572 cells
synthesized). Its draft route was stopped at 30% of the first iteration to
free the machine for the sign-off run. It was then run again from the clock
tree with the fixes above: hold repair inserted 11,274 buffers (9,757 in
run 8) and ended at -7.7 ps of hold and -363.8 ps of setup with placement
parasitics. Global routing then ended with no overflow (M3 fullest at
60.1%). With global-route parasitics, setup is -378.6 ps (TNS -450.2 ns,
3,004 endpoints), hold -44.4 ps (285 endpoints, the worst on the
tracker's scan paths), every path from ``scan_in`` meets hold (17.8 ps at the least), and
11 pins break the slew limit, none at a clock gate's enable (worst 410 ps at
a tracker flop's scan input). Run 10 had -357.3 ps, -454.9 ns and -41.5 ps
at the same stage on the frozen RTL.

Not checked
-----------

The project's own checks after the command were stopped by hand, once they
had been run as above. Figures through the memories rest on their
typical-only views and are estimates.

Run 39: run 38's ECO routed, and its sign-off
=============================================

Run 39 goes on from run 38 in the same clone, on the RTL of ``d0f4055`` and
the flow of ``71fe2e9``. The ECO's detailed routing went on from the
router's snapshot after the second iteration of its second attempt, which
held 11,089 violations::

   make eco NUM_CORES=12 ECO_ROUTE_RESUME=eco_route_iterations/drt_iter1.odb
   make final NUM_CORES=12

The ECO's edits are those of run 38: the W output register's clock gate one
level up the tree, 2,595 cells swapped to SLVT, one split net, 13 moved
clock pins and 166 hold buffers, on 361 nets. A testbench helper shared the
machine at 2 threads.

ECO route
---------

The resumed route ended clean after seven iterations in 1 h 15 min at 12
threads, with a peak of 46.6 GB, of which up to 20 GB stood in swap. No pin
lost its access point this time, and the antenna check found nothing:

::

  [INFO DRT-0199]   Number of violations = 473.
  [INFO DRT-0199]   Number of violations = 473.
  [INFO DRT-0199]   Number of violations = 473.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1709692 um.

The snapshot's violations are not stored with it, so the first iteration
counts afresh (473). With the two stopped attempts of run 38, the ECO's
route took about 4 h of router time in all for 361 nets, against 1 h 57
min for the whole block. The router walks every region in each of its
first three iterations, whatever the change.

The stage's last lines, which time the saved layout on its own in-session
extraction, read setup +58.3 ps and hold -56.7 ps at 1,449 endpoints.
Sign-off below contradicts both, so that extraction does not time the
layout as sign-off does. The cause was not traced, and those lines are not
used as figures.

Sign-off
--------

``make final`` wrote the report, netlist and GDS in 21 min. ``signoff
run`` judged the final database in four runs side by side, each with its
own output folder: ``--only timing`` (4 jobs), ``--only layout,decks`` (5),
``--only logic`` (2) and ``--only function,project`` (4). A fifth run
(``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,record
--record``) renewed ``runs/signoff.csv``, whose figures were those of run
11, so the record check had failed on them. The layout has 166,714 cells
without fill, tap and decap, 27,492 um\ :sup:`2` of them, 10.6% SLVT, at
56.2% of the core.

.. list-table::
   :header-rows: 1

   * - check
     - run 38 (route before the ECO)
     - run 39 (route after the ECO)
   * - slack
     - setup -53.3 ps at SS in func at 237 endpoints (2.2 ns in all);
       hold -15.1 ps at FF at 24, -10.3 ps at TT and -8.4 ps at SS at one
     - setup -27.7 ps at SS in func at 16 of 75,987 endpoints (163 ps in
       all); hold -4.9 ps at FF at one endpoint, in func and shift; TT, FF
       and shift setup and SS and TT hold pass
   * - electrical
     - slew 326.4 ps at SS and TT at 17 pins, 343.8 ps at FF at 27
     - the same pins and figures
   * - clocks
     - pass, port registers within 36.3 ps of the mean at SS
     - pass, within 34.5 ps at SS (23.9 at TT, 16.9 at FF), clock slew
       43.4 ps at TT
   * - ir
     - 2.14% on VDD, 2.36% on VSS at 115 mW
     - 2.15% on VDD (13.6 mV), 2.36% on VSS (14.9 mV) at 116.1 mW over
       5,127 to 8,545 ns of ``+test=peak``, which passes
   * - DRC
     - passes in 156 of 780 windows
     - passes in 156 of 780 windows; 133,823 markers in 16 rules that
       stock blocks break too are not judged
   * - routing, LVS, placement, grid, macros, power
     - pass
     - pass, no open, no short and no rule violation
   * - rtl, equiv, structure, crossings, size
     - pass
     - pass
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - pass
   * - gatesim
     - every run but ``+test=pdu_sizes`` passes on both netlists
     - the same
   * - bench, coverage, mutants
     - ``+test=pdu_sizes`` fails, so coverage and mutants stop
     - the same
   * - goals
     - not run
     - header latency 670 cycles against 14, stream for small PDUs under
       200 Gb/s, both listed
   * - record
     - not run
     - renewed from this run

Four of the five worst setup paths run from ``axi_wready`` into the W
output register (-27.7, -16.8 and twice -13.1 ps); the fifth runs from
rx_in's beat register into its ``confirm_slot`` (-27.6 ps). The hold miss
runs from the tracker's ``write_addr[19]`` into ``g_entry[35].addr[19]``.
The ECO stage does not repair slew. All 17 pins over the limit are loads
of ``net32097``, which a BUFx10 repair buffer from placement drives across
86 loads.

The project's own checks pass on the final database and netlist: the
floorplan check (11 of 11, 37,197 scan flops in 16 chains), the cell
report, the scan shift through all 16 chains and the four-state reset check
(26 control outputs, none unknown).

Not run
-------

No ``[[fault]]`` is listed, so faults did not run.

A probe outside the flow, in OpenSTA on sign-off's own database,
parasitics and constraints, swapped two cells to another Vt of the same
footprint. The tracker's ``write_addr[19]`` flop in RVT takes the hold miss
to +6.6 ps at FF (setup through it keeps 342 ps at SS). The BUFx10 that
drives ``net32097`` in SLVT clears slew at SS, but 10 pins at FF stay over,
up to 341.4 ps, so that net needs a split and a route. The next ECO round
on this database therefore takes the split, the flop swap and the W output
register's paths from ``axi_wready``.

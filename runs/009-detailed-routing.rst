Run 9: detailed routing of run 8
================================

Run 8's database after global routing (RTL ``29d4cc2``) went into detailed
routing with ``make route FLOW_VARIANT=r8 NUM_CORES=12``, alone on the
machine but for two sign-off checks at 2 threads. The router was bounded at
20 iterations. Its first iteration took 1 h 56 min and left 57,442
violations, most of them on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    791      0    668      0
   EOL                  0   2196      0    922      0    243      0     51
   Metal Spacing      742   1282      0   4383      0    563      0    656
   Recheck             55   8851      0   6169      0   1625      0    315
   Short                0   5486    335   2800     55    444    107    601
   eolKeepOut           0  13329      0   2962      0   1251      0    216
   [INFO DRT-0267] cpu time = 21:26:44, elapsed time = 01:56:34, memory = 43107.08 (MB), peak = 47507.58 (MB)

The router held every worker of a batch in memory, as in runs 4 and 6, and
from 70% of the iteration it ran out of the machine's 47 GB and used up to
17 GB of swap. The last 30% took 56 minutes against 43 minutes for the
first 60%. Wire on M6 and M7 was 99,395 um of 1,579,089 um, so the upper
layers carry almost nothing while M2 and M3 hold most of the violations.
At that pace the remaining 19 iterations would not have finished within
the session, so the run was stopped at the start of the second.

A draft route (``DRAFT_ROUTE=1``) was then added to take the database to
GDS and a full sign-off run in one session. It was meant to stop after the
first iteration, but it passed ``-droute_end_iter 1``, and the router also
runs the iteration that this option names. The draft repeated the first
iteration exactly (57,442 violations, 1 h 42 min, peak 47.8 GB and 19 GB of
swap) and went on into a second one, whose first 10% took 9 min 48 s
without fixing any violation. It was stopped there, so no detailed route
has finished and there is still no GDS or full sign-off run. On the flow's
small example design, ``-droute_end_iter 0`` runs one iteration and ``1``
runs two, so the draft now passes 0 and the full route 19, for 20
iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt, 20 iterations
     - draft
   * - threads
     - 12
     - 12
   * - first iteration
     - 1 h 56 min, 57,442 violations
     - 1 h 42 min, 57,442 violations
   * - peak memory of the router
     - 47.5 GB, 17 GB of swap
     - 47.8 GB, 19 GB of swap
   * - wire, M2 to M7
     - 1,579,089 um
     - the same
   * - vias
     - 1,802,936
     - the same
   * - stopped at
     - the start of the second iteration
     - 10% of the second iteration

What the next route needs, from these figures: M2 holds 31,144 of the
violations and M6 and M7 hold 6% of the wire, so global routing should leave
more of M2 and M3 to pin access and move long wires up, which is judged at
global route before any detailed route starts. At 131,608 placed cells the
first iteration alone takes most of two hours on this machine, so a full
route needs a session of its own, started first and run alone.

The ECO stage (``make eco``) was tried on the flow's small example design
only: 39 hold buffers at a 60 ps margin routed clean in four iterations, and
hold went from 28.6 to 63.9 ps on extracted wires. On that design,
detailed routing after ``extract_parasitics`` in the same session found
5,699 violations at once and stopped with DRT-0206, so the stage extracts in
a session of its own (``flow/eco_extract.tcl``). It has not run on this
block.

Run 6: routing of run 5, stopped in detailed routing
====================================================

Run 5's database after the clock tree (commit ``99a357b``, ``CREDITS`` 16)
went through global routing and into detailed routing at 8 threads
(``make grt`` and ``make route``, ``FLOW_VARIANT=r5``), with the flow of its
commit and the detailed-routing settings of ``349a255`` given on the command
line.

Global routing took 28 minutes and 5.2 GB, of which 16 minutes were the
router's pin access. It left no overflow, and found no antenna violation::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1562208        536763           34.36%             0 /  0 /  0
    M3             2231055       1265034           56.70%             0 /  0 /  0
    M4             1704791        278833           16.36%             0 /  0 /  0
    M5             1808742        643585           35.58%             0 /  0 /  0
    M6             1287424         60070            4.67%             0 /  0 /  0
    M7             1349623        121362            8.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1975337 um

Timing with global-route parasitics, read in a separate session of
``openroad`` on ``5_1_grt.odb``, is worse than after the tree, since the
stage repairs nothing (``SKIP_INCREMENTAL_REPAIR``).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (run 5)
     - after global routing
   * - worst setup slack, SS
     - -402.5 ps
     - -512.8 ps
   * - total negative slack
     - -393.0 ns
     - -484.8 ns
   * - setup endpoints failing
     - not recorded
     - 3,621
   * - worst hold slack
     - +5.8 ps
     - -70.7 ps, 1,094 endpoints

The worst setup endpoints are the walker's bytes-left register
(``ent_left``), and the worst hold endpoints are the D and scan inputs of
tracker entry 62.

Detailed routing did not finish. Its pin access, the same work that global
routing had done, took 1 hour 40 minutes beside a CI run, two placement runs and
unit-bench simulations (9 hours 21 minutes of CPU), against 19 minutes in run 4. The
first iteration then reached 10% after 11:48 minutes with 22.4 GB. The run
was stopped there, because the rest of the iteration and the iterations after
it could not end within the session, and the machine was needed for run 8's
clock tree.

The memory of detailed routing does not depend on the thread count or on
the allocator. Run 4 held 22.0 GB at 10% of the first iteration, 39.2 GB at
20% and 40.5 GB at 40%, and this run, with ``MALLOC_ARENA_MAX=2``, held 22.4
GB at 10%. The router's source shows that it keeps the result of every worker
of a batch until the batch ends, and the first batch of workers (7 x 7
GCells each, on a grid of 265 x 920 GCells of 0.57 um) takes about the first
fifth of the iteration. Run 4 reached 44.6 GB of the machine's 47 GB, so
nothing else can run beside it.

The next routing starts from the frozen RTL's global-route database at the
start of a session, alone on the machine at 8 threads. Pin access then takes
about 20 minutes, as in run 4.

Run 34: the port-defect fixes, synthesized and placed
=====================================================

Run 34 is ``make place NUM_CORES=4`` in clones of four commits on a new
machine whose build cache was empty. It judges the RTL fixes of the port
defects at placement, against ``26f95ac`` placed the same way. No clock tree,
route or sign-off was run, because a full layout of this block takes longer
than the session had left once the RTL was settled.

The RTL under test carries these fixes, each with testbench steps that fail
on ``23c605b`` and pass on it: COMMAND_SETUP and TEARDOWN act in stream
order (the lookup holds each message behind a mark set at its acceptance on
``cmd_``), a QUEUE_SETUP takes its place in the stream at its acceptance or
at the answer of the teardown it follows, the resync hunt completes a header
across beats, a gap's replay no longer falls behind a younger beat of its
queue, each queue keeps its resync candidate until ``rsy_req_`` takes it,
the walker's credits are counted per descriptor from a pessimistic start,
and the parser lets a beat follow a lane 0 header into the locate stage at
once.

Results
-------

.. list-table::
   :header-rows: 1

   * - commit
     - setup before repair
     - setup after repair
     - placed cells without fill, tap and decap
   * - ``26f95ac`` (before the fixes)
     - -187.8 ps
     - +8.8 ps
     - 144,652
   * - ``081448b`` (first four fixes)
     - -194.1 ps
     - +1.6 ps (0 endpoints)
     - 148,747
   * - ``08fa2ec`` (all fixes, walks failing)
     - -407.2 ps
     - -102.3 ps (185 endpoints)
     - 152,165
   * - ``d4f8e3a`` (all fixes, every run passing)
     - -364.7 ps
     - -87.7 ps (26 endpoints)
     - 152,307

::

  after repair:  worst setup slack -87.7 ps, total negative slack -772.5 ps, 52 violating endpoints, slow corner
    -87.7     26      -584.7  u_placement.u_walker.u_pool              u_placement.u_walker
    -36.8      3       -50.2  u_placement.u_walker                     u_placement.u_walker.u_pool
    -26.9      3       -78.8  u_ingress.u_rx_in                        u_ingress.u_rx_in

Diagnosis
---------

The worst path runs from ``rd_out[58]`` of SGE pool bank 2 (at y = 431 um)
through three wire buffers to its bank mux, an AO22 at x = 123.6, y = 137.4
um, and through three more to the OR4 that it feeds at y = 334.0 um, before
the walker's entry tests (``pc_stop``, ``pc_more``, ``s_left``). About
290 ps of the path are wire buffers on that detour. All four inputs of the
AO22 arrive from wire buffers near y = 230 um, so global placement put the
mux far south of both its bank and its load. The path is the one of run
32's worst routed paths, the pool's read data into the walker's entry tests,
so the next layout should first hold the pool's bank muxes near the banks (a
region for them, or placement by script before repair).

Not run
-------

No clock tree, routing, ECO, sign-off or own checks ran on this RTL, and the
static drop over the peak traffic window that the limits now ask for has not
been measured on any layout.

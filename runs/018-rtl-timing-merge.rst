Run 18: walker, parser and control timing changes
=================================================

Run 16's placement (RTL ``88d385b``, -210.4 ps after repair) left the SGE
pool's read data into the walker as the worst group, with the walker's own
stage enables, the parser and the command port behind it. Three sets of RTL
changes followed, each placed on its own and then together:

- The walker got a skid register K between C and P, so that no stage enable,
  FIFO pop or lookup read waits for P's decision. SGE entries are kept as
  read, with one carry-save row for each test, so that no adder follows the
  bank mux, and the late tests select last (merged in ``44e7235``).
- The parser's locate, rotate, digest and credit paths were cut with copied
  select flops, flags worked out for every source state and picked last,
  a four-part header digest and prefix borrow trees (``8068019``).
- The command port, tracker, idle walker and command lookup were shortened,
  and the ring node's reset fix of review row R23 came with them
  (``c0153d3``).

Run 18 placed the merge, whose tree equals ``c0153d3``, with
``make place FLOW_VARIANT=int2 NUM_CORES=4``. Every bench run, the four unit
benches and coverage passed on it. Gate-level simulation of its synthesized
netlist passed every run from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - synthesized cells
     - 127,419
     - 136,015
   * - placed cells without fill, tap and decap
     - 134,120
     - 139,708
   * - utilization after repair
     - not recorded
     - 51.1%
   * - setup before repair, SS
     - -350.6 ps
     - -364.4 ps
   * - setup after repair, SS
     - -210.4 ps, TNS -145.7 ns, 1,809 endpoints
     - -138.1 ps, TNS -48.9 ns, 1,060 endpoints
   * - SLVT share
     - 6.8%
     - 7.1%
   * - worst header latency, top bench
     - 23 (interleave, walks)
     - 23 (walks), interleave 20
   * - sustained stream
     - 229.1 Gb/s
     - 228.9 Gb/s

Slack by unit after repair (``scripts/slack_by_unit.tcl``):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - run 16 (ps)
     - run 18 (ps)
     - run 18 endpoints
   * - SGE pool
     - walker
     - -210.4
     - -138.1
     - 285
   * - walker
     - SGE pool
     - -146.9
     - -104.8
     - 70
   * - command lookup
     - walker
     - met
     - -102.7
     - 467
   * - walker
     - walker
     - -136.1
     - -85.0
     - 110
   * - parser
     - parser
     - -125.7
     - -43.3
     - 69
   * - SGE pool
     - walker FIFO
     - -144.6
     - met
     -
   * - rx_in
     - parser
     - -94.4
     - -10.8
     - 2

The worst path now runs from a bank's read data through the link step's fit
test into the 64-bit queue address ``s_addr``, where the decision fans out
through 150 ps of buffers. The new lookup group starts at the table-write
slot register ``write_slot`` and ends at the walker's stage registers
through the snoop compare, which K's register enables now read. The walker
to pool group is the walk loop and the port claim into the bank address.
Placements of the same RTL in the helpers' trials moved single groups by 20
to 60 ps, so these figures carry that noise. The target of -43 ps is still
missed by 95 ps. Nothing went through the clock tree. The cell count grew by
8,600 at synthesis, from the skid register, the copied flops and the kept
carry-save rows.

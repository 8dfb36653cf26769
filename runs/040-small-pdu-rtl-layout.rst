Run 40: the RTL of the small-PDU and walk latency steps routed with no violation
================================================================================

Run 40 is ``make grt NUM_CORES=12`` in a new clone of ``4bebd1e``, then
``make route NUM_CORES=12`` and ``make eco NUM_CORES=12``, on the machine of
run 39. It lays out the RTL that answers the small-PDU rate and the 2-byte
walk latency steps of the testbench, with the W register's head word kept
as a net, and the flow with the ECO's slew split. Detailed routing ended
with no violation. Testbench builds shared the machine up to the clock
tree.

RTL laid out
------------

.. list-table::
   :header-rows: 1

   * - change
     - bench figure at ``4bebd1e``
     - before (``01ea00f``)
   * - a header continued from the previous beat leads the next beat at once
       when its PDU ends at the beat end, and its remainder goes back from
       the locate stage while placement flags no backlog
     - DATAL 1, 4, 16 at 85.2, 95.4 and 149.9 Gb/s
     - 83.4, 91.2 and 115.4
   * - a deferred credit is held back when the lookup in progress has
       outgrown the cost mean
     - 2-byte walk rounds 61 cycles, walks worst 284
     - 66 and 670
   * - the W register's head word is kept as a net
     - none (function unchanged, writer unit bench 67 of 67)
     -

Every other run of the bench passes with the same header latency or less
(sustained 13, peak 20, interleave 29, host 14, core_reset 15). The
ingress unit bench passes 48 runs, with 33 misses of the edge-5 latency
that ``signoff/pending`` lists, and the walker and writer unit benches pass.

The W register's load select
----------------------------

Run 39's sign-off missed setup by 27.7 ps, four of the five worst paths
from ``axi_wready`` into the W register. Synthesis had folded the load
select into the one-hot head read, so ``axi_wready`` passed an OR, three
buffers and four gates (OA211, AND4, AND4x2, AOI21) before the flops. With
``head_bits`` kept, the select is the last gate. Two syntheses of the same
tree at 4 threads, timed at SS on ideal clocks and wires:

.. list-table::
   :header-rows: 1

   * - synthesis
     - worst slack from ``axi_wready`` into the W register
     - cell area with macros
   * - ``0e25a84``
     - 162.5 ps
     - 37,544 um\ :sup:`2`
   * - ``0e25a84`` with ``head_bits`` kept
     - 217.2 ps
     - 37,594 um\ :sup:`2`

Slew in the ECO
---------------

Run 39's ECO saw the 17 slew misses on one placement buffer's net and left
them, because the resizer does not buffer a routed database. The ECO now
moves the listed loads, and at least the half of the net's loads farthest
from the driver, to a new buffer at their centre. The stage was run on a
copy of run 39's routed database at 4 threads, without its route:

::

  eco: before slew        17 pins
  eco: split net32097 at 78.6,69.4 for 43 of its loads into eco_slew_0
  eco: slew   slew         0 pins
  eco: swapped setup       23 endpoints, worst   -28.9 ps, total    -226.8 ps

The setup and hold figures after the swaps are those of run 38's ECO, and
the split net is timed without wires until it is routed. Repair after
global routing now keeps a fifth of the slew limit in hand, as after the
tree. The ECO route's "after" lines were timed after an extraction whose
SPEF was never read, which would explain why run 39's lines disagreed with
sign-off; no rerun confirmed it. The SPEF is now written and read back
before them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 37 and 38, ``d0f4055``
     - run 40, ``4bebd1e``
   * - synthesis
     - 154,377 cells, 37,224 um\ :sup:`2`
     - 159,980 cells, 37,691 um\ :sup:`2`
   * - floorplan
     - 25,333 um\ :sup:`2` of cells, 53.30% at start
     - 25,817 um\ :sup:`2` of cells, 53.94% at start
   * - placement repair
     - setup -168.5 ps before repair, +19.9 ps after, 8.1% SLVT
     - setup -338.1 ps before repair, +14.7 ps after, 166,321 cells,
       26,230 um\ :sup:`2`, 9.8% SLVT
   * - clock tree
     - ``clk`` at SS 461.4, 496.0 and 557.7 ps (min, mean, max), spread
       96.2 ps; port registers 9.9 ps early to 30.2 ps late; setup -158.2
       ps before repair, -59.7 ps after; hold +9.6 ps after 4,541 hold
       buffers
     - ``clk`` at SS 490.9, 526.5 and 607.8 ps, spread 116.9 ps (93.9 ps
       before the port registers' delays); port registers 9.0 ps early to
       26.0 ps late; setup -207.2 ps before repair, -52.4 ps after; hold
       +9.0 ps after 4,913 hold buffers
   * - global routing and its repair
     - no overflow, M3 at 63.2%; setup -80.2 ps before repair, -49.7 ps
       (354 endpoints) after; hold +9.8 ps
     - no overflow, 2,100,982 um, M3 at 64.1%; setup -78.8 ps before
       repair, -32.2 ps (TNS -2.6 ns, 310 endpoints) after; hold +9.9 ps
       after 436 hold buffers
   * - detailed routing at 12 threads
     - 0 violations after 8 iterations (48,585, 5,298, 2,829, 62, 10, 9,
       9, 0) in 1 h 57 min, 1,709,447 um, peak 48.9 GB
     - 0 violations after 8 iterations (49,251, 5,131, 3,072, 75, 9, 7, 7,
       0) in 1 h 29 min, 1,747,189 um, peak 48.8 GB

::

  route_post: after timing repair, setup -32.2 ps (TNS -2.6 ns, 310 endpoints), hold 9.9 ps (TNS 0.0 ns, 0 endpoints), 0 slew and 0 capacitance misses

The clock tree's spread at SS is 116.9 ps after the port registers were
delayed, over the budget of 100 ps. Its latest pins were not traced.

The ECO on the routed wires
---------------------------

The ECO stage times the extracted routed layout before it changes
anything, so its first lines are the route's own figures. It moved 49 loads
off the one net over the slew limit, again a placement buffer, swapped
2,078 cells to SLVT and moved 3 clock pins:

::

  eco: before setup      467 endpoints, worst   -32.3 ps, total   -4047.4 ps
  eco: before hold       502 endpoints, worst   -15.2 ps, total   -2117.4 ps
  eco: before slew        30 pins
  eco: split net31830 at 83.4,252.5 for 49 of its loads into eco_slew_0
  eco: slew   slew         0 pins
  eco: swapped setup        6 endpoints, worst   -17.1 ps, total     -45.2 ps
  eco: skewed setup        3 endpoints, worst    -5.1 ps, total     -10.2 ps
  eco: skewed hold       612 endpoints, worst   -18.9 ps, total   -3021.3 ps
  eco: 2079 cells swapped in place, 427 cells new, resized or moved, on 840 nets
  eco: 842 nets to route again, 0 of them still wired

Hold misses at 502 endpoints on the routed wires, against 56 in run 38,
after global routing's repair had left +9.9 ps on its estimates; the
cause was not traced. The stage's hold repair and placement saved
``5_4_eco_placed.odb``, and its route of the 842 nets had begun when the
session's work was landed. The split and skewed figures time the changed
nets without wires.

Trials that were not merged
---------------------------

With the host buffers of the 2-byte walk rounds at random offsets, a probe
outside the bench, the rounds reach 61 to 64 cycles over 12 seeds at
``4bebd1e``, against 57 to 58 on ``01ea00f`` with the rotate stage's
remainder hand-back reverted. Two trials aimed at that gap:

.. list-table::
   :header-rows: 1

   * - trial
     - 2-byte rounds, random offsets
     - why it is not merged
   * - the rotate stage hands a remainder back only while placement flags
       no backlog
     - 60 to 63, and 62 in the bench, which then fails
     - the flag rises only after the beats are admitted
   * - at most 6 credits out while the last four header lookups cost 14
       walker cycles or more
     - 41 to 50, and 49 in the bench
     - core_reset's worst latency rises from 15 to 16 and two commands
       taking turns with setups from 46 to 59; with the threshold at 12
       cycles and a cap of 5 or 6, ``+test=resync`` fails with "no resync
       request from queue 4", which was not traced

Full rate at DATAL 1 and 4 needs a pass that also carries the bytes before
its header and the start of the next header, and a replay of squashed
candidates. The stored start of the next header took 353 um\ :sup:`2` in an
earlier trial, and the rest is estimated at over 300 um\ :sup:`2` by
reasoning, against the 0.06 points of growth (about 45 um\ :sup:`2`) that
the floorplan check leaves.

Not run
-------

The ECO's route was running when the session's work was landed, and it
stops with the session; ``make eco NUM_CORES=12`` goes on from the saved
placement. The final stage and the
sign-off command have not run on this RTL, so it has no figure for routed
timing, hold at every corner, port skew, DRC, LVS, the peak workload's
power or the static drop. The ECO's slew split has not been routed or
signed off.

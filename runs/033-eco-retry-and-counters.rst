Run 33: run 32's ECO and sign-off, and the event counters' carry
================================================================

Run 33 goes on from run 32's routed database in the same clone, with the
flow of ``fbea94d``, whose only change to the flow is the pin retry of
detailed routing in ``flow/route_retry.tcl``. The RTL, synthesis,
placement, tree, global routing and detailed routing are run 32's
(``5fb1ee3``). ``make signoff NUM_CORES=12`` found every stage up to
global routing unchanged by content. The route stage's inputs had changed
only by ``flow/route_retry.tcl``, which a route from the global-route
database does not read (only a resumed route does), so its outputs were
marked up to date by hand instead of routing again for 2 h 21 min. The
ECO stage and everything after it ran again.

Beside it, a synthesis and logic-only timing of the event counters'
change (``26f95ac``) ran on 3 cores in a clone of its own.

The ECO's pin retry
-------------------

Run 32's ECO stopped in its detailed routing on DRT-1231. The record of
run 32 guessed that the escaped brackets kept the retry from finding the
pin. They do not: the database holds the name with its escapes, and
``findITerm`` finds it as the router prints it. The cause was that the Tcl
error which ``detailed_route`` raises holds only ``DRT-1231``, without
the pin, so the retry had no name to look for. The router writes the pin
to its log, so ``fbea94d`` runs each attempt under ``tee`` to a file and
takes the pins from its DRT-1231 lines. A self-test in ``make test``
checks the parse, the lookup of an escaped name, that an unwired net is
left alone and a wired one loses its wires, and that a name without the
escapes fails. It was seen to fail with the lookup stripping the escapes
and with the pattern missing the bracket of the message ID.

The ECO's detailed routing
--------------------------

The repair ran as in run 32 and gave the same figures: setup -86.0 ps
before (889 endpoints) and -82.2 ps after 2,146 cells went to SLVT in four
rounds, 7 long nets split, hold repair at a 5 ps margin with 228 buffers,
2,147 cells swapped in place and 235 new, resized or moved, on 469 nets
routed again. The retry then worked, but its cost ruled out this way of
going on past DRT-1231.

.. list-table::
   :header-rows: 1

   * - attempt
     - pin access
     - what the router did
     - router memory
   * - 1
     - 12 min 41 s
     - stopped about 19 min into the first iteration on DRT-1231 at
       ``u_placement.u_writer.u_tracker.g_entry\[58\].addr\[17\]$_DFF_P_/SE``
       (scan enable, net ``net32522``), as in run 32; the retry destroyed
       that net's wires
     - 46.0 GB
   * - 2
     - 11 min 49 s
     - first iteration 55 min 26 s (12,055 violations), second 1 h 11 min
       (3,184), then DRT-1231 one minute into the third at
       ``u_placement.u_writer.burst_queue\[0\]$_DFF_P_/D`` (net
       ``u_placement.u_writer.s1_queue\[0\]``); the retry destroyed that
       net's wires and began a third attempt, which was stopped by hand
     - 47.7 GB at peak, started at 27.4 GB after pin access

::

  [ERROR DRT-1231] Pin u_placement.u_writer.u_tracker.g_entry\[58\].addr\[17\]$_DFF_P_/SE does not have access point
  route_retry: destroyed the wires of net32522 for pin u_placement.u_writer.u_tracker.g_entry\[58\].addr\[17\]$_DFF_P_/SE
  [INFO DRT-0199]   Number of violations = 12055.
  [INFO DRT-0199]   Number of violations = 3184.
  [ERROR DRT-1231] Pin u_placement.u_writer.burst_queue\[0\]$_DFF_P_/D does not have access point
  route_retry: destroyed the wires of u_placement.u_writer.s1_queue\[0\] for pin u_placement.u_writer.burst_queue\[0\]$_DFF_P_/D

Three things follow from these lines:

- The router keeps what it built in a failed attempt. The second attempt
  began at 27.4 GB after pin access where the first began at 12.5 GB,
  and the machine swapped up to 29.6 GB, with a load near 9 of 12
  threads. Its first iteration counted 12,055 violations where the first
  attempt had 2,687 at the same point of its sweep, so part of the count
  is probably left over from the failed attempt too (not examined).
- A failed attempt loses all of its routing, because the router writes
  to the database only at its end. Each retry in the same session starts
  from pin access again and repeats every iteration.
- Both pins belong to flops of the writer, and the second came up in an
  iteration after its net had been routed. The router's pin access found
  an access point for every pin (``#stdCellPinNoAp = 0`` in both
  attempts), so the loss happens inside the routing iterations. The ECO
  changed no cell within 2 um of either flop in its row and the rows
  beside it (the cells there, their masters and places are the same in
  ``5_route.odb`` and in the restart's ``5_4_eco_placed.odb``, whose
  repair printed the same lines), and neither net was among
  the 469 changed ones, since both still had their wires when the retry
  destroyed them. So the router lost access on pins of untouched nets
  away from any change. Why it does so was not examined further.

So ``a341b4f`` splits the stage: ``flow/eco.tcl`` repairs, legalizes and
saves ``5_4_eco_placed.odb`` with the changed nets unrouted, and
``flow/eco_route.tcl`` routes them in a session of its own, which make
starts again from that database. ``ECO_CORES`` sets the threads of that
route. ``9a85b85`` set it to 8 to cut the router's memory, but runs 4, 14
and 22 had found the router's peak about the same from 8 to 14 threads
(run 24), so ``a82ed7c`` makes ``NUM_CORES`` its default again, and the
restart below, which ran with ``a341b4f``'s default of 8, measures it for
the ECO. The retry inside one session stays, and still costs a full route
for each pin it meets.

The event counters' carry
-------------------------

Run 32's worst path at global routing (-78.3 ps) ran from the increment
register of an event counter through the 32-bit add's carry, an 18-gate
chain, into the count's upper bits, which the counter clock gate clocks
96.8 ps before the increment register. ``26f95ac`` keeps the upper 26
bits' next value, always the upper bits plus one, in a register of its
own. An increment is below 64, so the lower 6 bits' carry only selects
between the upper bits and that register, and the path from the increment
register is a 6-bit add and a select. The next value's own add runs
between two registers of the same gated clock.

Equality with the plain add was proven by induction with Yosys's ``sat
-tempinduct`` on a copy of one counter beside the old form (the copy is
not committed, so the proof does not follow later changes of the RTL),
and the proof failed with the next value's add removed. The control bench
passes on Verilator and Icarus, and fails with that add removed (the bytes
counter reads 0x65 against 0x225). ``signoff run --only
lock,design,bench,mutants,coverage`` passed on ``26f95ac`` (26 of 30
mutants and 18 of 20 in control logic caught, as before).

Synthesis of ``26f95ac`` in a clone of its own (``make synth
FLOW_VARIANT=carry``, 3 threads) and timing of its netlist with ideal
clocks and no wires, as in run 32:

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (``5fb1ee3``)
     - ``26f95ac``
   * - cells (with buffers, ties and macros)
     - 145,905
     - 147,018
   * - area
     - 35,990.6 um\ :sup:`2`
     - 36,145.0 um\ :sup:`2`
   * - worst slack of the counters
     - +104.2 ps, 38 points
     - +411.0 ps, 24 points
   * - worst slack
     - +13.1 ps (``s_left``)
     - +12.9 ps (``s_left``)
   * - endpoints under 100 ps
     - 187
     - 228
   * - endpoints under 200 ps
     - 2,253
     - 2,067

The counters leave the list of near paths, and the rest of the netlist
maps as before, give or take ABC's choices: ``s_left``, the walker's
entry test on the SGE pool's read data, is still within 13 ps of the
period with no wire and no skew. ABC's speed script maps every output up
to the delay of the longest path, so a path whose logic is far shorter
than the period can still be mapped as a chain. Giving ABC a delay target
does not change that, because ``&nf -D`` sets one target for all outputs
and the longest path already exceeds any target that would matter (read
in ABC's help, not run). The size check still passes: 132,732 cells
without buffers, ties and macros against 150,000, and the specification's
planned size now gives this count by unit.

The same clone then placed it (``make place FLOW_VARIANT=carry
NUM_CORES=3``, beside the ECO's route), so its figures are those of 3
threads, where run 32 placed at 12:

::

  place_repair: before repair, worst setup slack -187.8 ps, total -80017.4 ps
  after repair:  worst setup slack 8.8 ps, total negative slack 0.0 ps, 0 violating endpoints, slow corner
  placed cells 154797, 24636 um2

Placement meets setup with +8.8 ps after repair, where run 32 gave
-38.5 ps (-215.2 ps before repair, here -187.8 ps), in 24,636
um\ :sup:`2` against 24,452. Part of the gain may come from the thread
count and its different placement rather than from the counters, which
this run does not separate.

The restart
-----------

The stopped route was not resumed, because the router had written none of
its work. The clone was brought to ``a341b4f`` for the split ECO stage,
with ``rtl/ddp_regs.sv`` kept at ``5fb1ee3``'s content in its working tree,
since ``26f95ac``'s counters would change synthesis and every stage after
it. Pulling ``26f95ac`` had rewritten the synthesis stamp and started
synthesis, which was stopped within a minute; with the file restored the
stamp was written back to ``5fb1ee3``'s hash and synthesis's outputs,
which it had not yet overwritten, were marked newer by hand. make then
found every stage up to routing unchanged and ran the ECO again from its
extraction.

The repair printed the same lines as before and saved
``5_4_eco_placed.odb``. The route in its own session then ran at 8
threads. Its pin access took 17 min 41 s and left the router at 2.4 GB,
against 12.5 GB in the repair's session, but a fifth of the way through
the first iteration it held 45.0 GB, as much as at 12 threads, which
agrees with run 24: the router's peak does not follow its threads.

::

  [INFO DRT-0267] cpu time = 02:21:08, elapsed time = 00:17:41, memory = 2437.26 (MB), peak = 2536.38 (MB)
      Completing 10% with 0 violations.
      elapsed time = 00:04:45, memory = 29382.43 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:10:26, memory = 45042.52 (MB).

At 40% of the first iteration it stopped on DRT-1231 at the same scan
enable pin as the first attempt, with the same 2,687 violations, so the
failure repeats exactly at 8 threads as at 12. It could therefore be
studied on a window around that flop (91.53, 197.10 um) of
``5_4_eco_placed.odb`` in minutes rather than hours, but only with the
wires kept: ``make route-window`` destroys every wire and guide of the
window and routes it from the start, so it would not show an ECO route's
case. No such window was routed in this session. Pin access counted 5,118
pins in 660 unique instance patterns, as the route stage's full analysis
does (5,067), so the ECO's router analyses every unique instance's access
again, as a fresh route does; whether its routing then uses the access
points stored with the untouched nets' wires was not examined. The retry
destroyed the net's wires and began the second attempt, which was stopped
by hand just after its pin access to free the machine for CI, since it
could not finish in the session. The next session starts the route again
from ``5_4_eco_placed.odb``.

::

  [ERROR DRT-1231] Pin u_placement.u_writer.u_tracker.g_entry\[58\].addr\[17\]$_DFF_P_/SE does not have access point
      Completing 40% with 2687 violations.

Not run
-------

The final layout, the sign-off command on it and the project's own checks
on it were not run in this run, so the routing, IR and rtl rows in
``signoff/pending`` are still judged on earlier layouts. The counters'
change has been placed, with no clock tree or route yet.

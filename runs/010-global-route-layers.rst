Run 10: global routing with more of M2 and M3 left to pin access
===================================================================

Run 9's first detailed-routing iteration left 31,144 of its 57,442
violations on M2, mostly end-of-line keep-outs, rechecks and shorts beside
pins, while M6 and M7 carried 6% of the wire. Global routing had placed the
wires by the platform's flat adjustment of 0.25 on every layer, so it
filled M2 and M3 first and left the upper layers nearly empty.

Run 10 repeated run 8's global routing from the same database after the
clock tree (RTL ``29d4cc2``, 4 threads, in a build folder of its own) with
the adjustments 0.6 on M2, 0.45 on M3 and 0.15 on M4 to M7, set before
global routing so that placement does not see them. Timing was read with
global-route parasitics by the same script as run 8's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (0.25 everywhere)
     - run 10
   * - M2 demand (usage)
     - 509,087 (33.8%)
     - 318,278 (43.2%)
   * - M3 demand (usage)
     - 1,193,014 (55.7%)
     - 876,300 (59.9%)
   * - M4 / M5 demand
     - 267,443 / 594,829
     - 436,961 / 815,056
   * - M6 / M7 demand
     - 59,934 / 117,592
     - 77,628 / 219,316
   * - overflow
     - 0
     - 0
   * - wirelength
     - 1,865,716 um
     - 1,874,692 um
   * - WNS / TNS at SS
     - -489.7 ps / -593.2 ns, 3,129 endpoints
     - -357.3 ps / -454.9 ns, 3,103 endpoints
   * - hold
     - -51.7 ps, 318 endpoints
     - -41.5 ps, 212 endpoints
   * - antenna violations after repair
     - 0
     - 0

Global routing moved 37% of M2's demand and 27% of M3's to M4, M5 and M7
for 0.5% more wire, and the wider upper layers took 132 ps off the worst
setup slack. The worst paths are still the walker's entry arithmetic
(``held_left``, ``ent_left``, ``ent_address``). The flow now sets these
adjustments in ``flow/route_pre.tcl``. Whether they cut the detailed
router's violations is not known until a detailed route runs on this
database.

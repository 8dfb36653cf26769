Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and typical-only memory views
derated by 10%, so figures through the memories are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `1 <001-first-placement.rst>`_
     - abab69b
     - detailed placement, no repair
     - -587.0
     - -2,703.5
     - not run
     - not run
     - not run
     - 23,374
   * - `2 <002-tracker-sizing.rst>`_
     - c8b19f0
     - bench only
     -
     -
     -
     -
     -
     -
   * - `3 <003-placement-repair.rst>`_
     - 3f6897b
     - placement with repair
     - -267.8
     - -284.6
     - not run
     - not run
     - not run
     - 23,003
   * - `4 <004-first-full-pass.rst>`_
     - 71dd5a0 (RTL), b08a1be (flow)
     - global route, no overflow; detailed route out of memory
     - -425.4 after the tree
     - -466.8 after the tree
     - +8.5 after the tree
     - 0
     - not run
     - 25,072
   * - `5 <005-walker-restructure.rst>`_
     - 99a357b
     - clock tree with repair (placement -250.7 ps, -160.7 ns)
     - -402.5
     - -393.0
     - +5.8
     - not run
     - not run
     - 25,492
   * - `6 <006-routing-run-5.rst>`_
     - 99a357b, routing settings of 349a255
     - global route, no overflow; detailed route stopped at 10% of its first iteration
     - -512.8 at global route
     - -484.8 at global route
     - -70.7 at global route
     - 0
     - not run
     - not recorded
   * - `7 <007-walker-entry-register.rst>`_
     - 2e45284 with a trial walker, not taken
     - placement with repair
     - -224.3
     - -198.9
     - not run
     - not run
     - not run
     - not recorded
   * - `8 <008-rtl-freeze.rst>`_
     - 29d4cc2, RTL freeze
     - global route, no overflow (placement -267.9 ps, -236.9 ns)
     - -489.7 at global route
     - -593.2 at global route
     - -51.7 at global route
     - 0
     - not run
     - 22,401 placed
   * - `9 <009-detailed-routing.rst>`_
     - 29d4cc2 (RTL), e2efdeb (flow)
     - detailed route, first of 20 iterations, stopped; the draft stopped in its second
     - not measured
     - not measured
     - not measured
     - 0 at global route
     - 57,442 router violations after the first iteration
     - 22,401 placed
   * - `10 <010-global-route-layers.rst>`_
     - 29d4cc2 (RTL), layer adjustments of flow/route_pre.tcl
     - global route, no overflow
     - -357.3 at global route
     - -454.9 at global route
     - -41.5 at global route
     - 0
     - not run
     - 22,401 placed
   * - `11 <011-first-signoff-run.rst>`_
     - 29d4cc2 (RTL), flow of 74f1be9
     - draft route, GDS and a full sign-off run
     - -372.8 at sign-off
     - -445.5 at sign-off
     - -35.3 at sign-off (FF)
     - 0
     - 16 rules in 156 windows, 2,015 shorts
     - 24,093 final
   * - `12 <012-clean-checkout-signoff.rst>`_
     - 88d385b (RTL), flow of 6a43d17, clean checkout
     - draft route, GDS, sign-off stopped in its routing check
     - -381.2 at sign-off
     - -410.5 at sign-off
     - -32.8 at sign-off (FF)
     - 0
     - 17 rule groups in 156 windows, 2,114 LVS shorts
     - not recorded
   * - `13 <013-memory-clock-chains.rst>`_
     - 88d385b (RTL), flow of a6830e2 from run 12's placement
     - global route, no overflow
     - -248.8 at global route
     - -334.7 at global route
     - -35.1 at global route
     - 0
     - not run
     - not recorded
   * - `14 <014-wire-limit-port-registers.rst>`_
     - 88d385b (RTL), flow of eb7bddc, clean checkout
     - draft route, GDS, sign-off groups timing, ir, crossings, routing,
       drc and lvs
     - -318.9 at sign-off (placement -255.5)
     - -259 at sign-off
     - -34.5 at sign-off (FF)
     - 0
     - 19 rules in 156 windows, 4,559 shorts, 2,149 LVS shorts
     - 22,679 placed
   * - `15 <015-memory-chain-end.rst>`_
     - 88d385b (RTL), flows of 7537dc1 and f6f06d2 from run 14's placement
     - global route, no overflow
     - -296.6 at global route
     - -269.2 at global route
     - -29.5 at global route
     - 0
     - not run
     - not recorded
   * - `16 <016-placement-every-flop-kept.rst>`_
     - 88d385b (RTL), flow of a5b8013
     - placement with repair
     - -210.4
     - -145.7
     - not run
     - not run
     - not run
     - 22,528 placed
   * - `17 <017-abc-area-script.rst>`_
     - 88d385b (RTL), flow of a5b8013 with ABC_AREA = 1
     - placement with repair, rejected
     - -205.9
     - -182.4
     - not run
     - not run
     - not run
     - 22,885 placed
   * - `18 <018-rtl-timing-merge.rst>`_
     - c0153d3 (RTL and flow)
     - placement with repair
     - -138.1
     - -48.9
     - not run
     - not run
     - not run
     - 23,671 placed
   * - `19 <019-snoop-ahead.rst>`_
     - 3252639 (RTL and flow)
     - placement with repair
     - -108.3
     - -25.2
     - not run
     - not run
     - not run
     - 23,665 placed
   * - `20 <020-open-pool-channels.rst>`_
     - 3252639 (RTL), flow of 6e8fc7b with 16 um SGE channels and no channel
       blockage
     - placement with repair, rejected
     - -110.6 (20a), -130.1 (20b)
     - -34.2 (20a), -28.4 (20b)
     - not run
     - not run
     - not run
     - 23,596 (20a), 23,470 (20b) placed
   * - `21 <021-tree-and-route-run19.rst>`_
     - 3252639 (RTL), flow of 6e8fc7b from run 19's placement
     - global route, no overflow
     - -190.1 at global route (-126.2 after the tree)
     - -96.8 at global route
     - -17.2 at global route (FF)
     - 0
     - not run
     - not recorded
   * - `22 <022-placement-met.rst>`_
     - b095426 (RTL and flow), and integration trials 22a to 22c
     - placement with two setup repairs
     - +19.4
     - 0
     - not run
     - not run
     - not run
     - 24,056 placed
   * - `23 <023-tree-and-route-run22.rst>`_
     - b095426 (RTL and flow) from run 22's placement
     - global route, no overflow
     - -90.8 at global route (-83.0 after the tree)
     - -15.6 at global route
     - -106.8 at global route (SS)
     - 0
     - not run
     - not recorded
   * - `24 <024-full-route-run22.rst>`_
     - 4c7f1c3 (flow) on run 23's global route
     - first iteration of detailed routing, then killed for memory
     - not run
     - not run
     - not run
     - 0
     - 53,370 router violations after the first iteration
     - not recorded
   * - `25 <025-tree-gates-and-grt-repair.rst>`_
     - dea9c2e (flow) from run 22's placement
     - global route with repair, no overflow
     - -30.4 at global route (-86.7 after the tree)
     - -1.2 at global route
     - +17.0 (SS), +9.0 (FF) at global route
     - 0
     - not run
     - not recorded
   * - `26 <026-latency-attempts.rst>`_
     - d65301d, 615e991, d66f32e and 831532e (branch latency-plan)
     - bench and synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - `27 <027-rebuild-and-full-route.rst>`_
     - da66d9b from an empty build folder
     - 80% of the first iteration of detailed routing, then lost with the machine
     - -30.4 at global route
     - -1.2 at global route
     - +17.0 (SS), +9.0 (FF) at global route
     - 0
     - 33,128 router violations at 80% of the first iteration
     - 24,351 placed
   * - `28 <028-route-windows.rst>`_
     - da66d9b to global routing, 0f69a71 route
     - second of 20 detailed-routing iterations, then stopped
     - -30.4 at global route
     - -1.2 at global route
     - +17.0 (SS), +9.0 (FF) at global route
     - 0
     - 6,785 router violations after the second iteration
     - 24,351 placed
   * - `29 <029-first-full-route.rst>`_
     - d29a34e to detailed routing, 039b722 ECO and final
     - finished detailed route, ECO, final layout and sign-off groups
     - -33.8 at sign-off
     - -0.048 at sign-off
     - +1.8 at sign-off, every corner
     - 0
     - passes in 156 of 780 windows; 4 router violations left
     - 25,990 routed
   * - `30 <030-second-eco.rst>`_
     - d29a34e to detailed routing, 26832e3 ECO and final
     - second ECO on run 29's route, final layout and sign-off timing
     - -37.8 at sign-off
     - -0.059 at sign-off
     - +3.4 at sign-off, every corner
     - 0
     - not run; 4 router violations left
     - not read
   * - `31 <031-clean-checkout.rst>`_
     - c4c1c7a from a clean checkout and an empty build folder
     - global routing, then detailed routing stopped by the session's end
     - -4.5 after placement repair, -49.0 at global route
     - -6.6 at global route
     - +9.1 at global route
     - 0
     - not run
     - 24,422 placed
   * - `32 <032-clean-checkout.rst>`_
     - 5fb1ee3 from a clean checkout and an empty build folder
     - detailed routing with no violation; the ECO stage stopped by DRT-1231
     - -38.5 after placement repair, -78.3 at global route, -86.0 routed
     - -13.6 at global route, -11.0 routed
     - +10.0 at global route, -13.4 routed
     - 0
     - 0 at the router; sign-off not run
     - 24,452 placed
   * - `33 <033-eco-retry-and-counters.rst>`_
     - run 32's route with the flow of fbea94d, then a341b4f; 26f95ac
       synthesized and placed
     - the ECO's detailed routing, stopped twice by DRT-1231
     - -86.0 routed before the ECO, -82.2 after its Vt swaps; 26f95ac
       +8.8 after placement repair
     - -11.0 routed before the ECO
     - -13.4 routed before the ECO
     - 0
     - 3,184 at the router after the ECO's second iteration; sign-off
       not run
     - 24,452 placed (run 32)
   * - `34 <034-port-defect-fixes-placed.rst>`_
     - d4f8e3a, the port-defect fixes, with 26f95ac, 081448b and 08fa2ec
       for comparison
     - placement
     - -87.7 after placement repair (26f95ac: +8.8)
     - -0.77 after placement repair
     - not run
     - not run
     - not run
     - 25,540 placed
   * - `35 <035-port-defect-fixes-layout.rst>`_
     - a809e1b, the port-defect fixes with the pool's bank muxes held
     - detailed routing with no violation at the router; ECO not finished
     - +15.4 after placement repair, -97.8 after the tree, -44.5 at
       global route, -70.2 routed before the ECO
     - -2.2 at global route, -6.9 routed
     - +9.5 after the tree, +7.0 at global route, -7.4 routed
     - 0
     - 0 at the router; sign-off not run
     - 25,487 placed
   * - `36 <036-eco-clock-edits.rst>`_
     - dff2f3e ECO on run 35's route (a809e1b); sign-off on that route
       before the ECO
     - ECO placed; its detailed routing stopped twice on DRT-1231 and was
       not finished
     - -70.2 at sign-off before the ECO; +3.0 estimated after the ECO's
       edits, unrouted
     - -6.8 at sign-off before the ECO
     - -8.3 at FF at sign-off before the ECO
     - 0
     - DRC passes in 156 windows; routing passes
     - 25,487 placed (run 35)
   * - `37 <037-stream-stop-fix-layout.rst>`_
     - d0f4055, the stream-stop fix, the lane 0 rule and the W gate from
       flops; 05cfb14 and 8fa36a3 through the tree
     - clock tree; global routing stopped with the session
     - +19.9 after placement repair, -59.7 after the tree
     - 0 after placement repair
     - +9.6 after the tree
     - not run
     - not run
     - 25,803 placed
   * - `38 <038-routed-layout-signoff.rst>`_
     - d0f4055 route and ECO; sign-off on the route before the ECO
     - detailed routing with no violation; ECO route stopped twice on
       DRT-1231 and not finished
     - -49.7 at global route, -53.3 at sign-off before the ECO, -29.5
       estimated after the ECO's edits, unrouted
     - -2.2 at sign-off before the ECO
     - -15.1 at FF at sign-off before the ECO
     - 0
     - passes in 156 windows
     - 27,474 routed
   * - `39 <039-eco-route-signoff.rst>`_
     - d0f4055 route after the ECO (flow of 71fe2e9)
     - ECO route resumed from its snapshot and finished with no violation;
       GDS and sign-off
     - -27.7 at sign-off (16 endpoints)
     - -0.16 at sign-off
     - -4.9 at FF at sign-off (one endpoint)
     - 0
     - passes in 156 windows
     - 27,492 routed
   * - `40 <040-small-pdu-rtl-layout.rst>`_
     - 4bebd1e
     - detailed routing with no violation; ECO stopped with the session
     - -32.2 at global route
     - -2.6 at global route
     - +9.9 at global route
     - 0
     - not run
     - 26,230 placed

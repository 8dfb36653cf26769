Run 13: memory clock chains and split clock leaves
===================================================

Run 13 took run 12's placed database (RTL ``88d385b``) through the clock
tree and global routing again with the flow of ``a6830e2``, at 3 threads
beside run 12's detailed routing. It tested two changes to
``flow/cts_post.tcl`` that run 11's sign-off called for.

Memory clocks. Run 11 missed setup by 372.8 ps at SS on paths from the SGE
pool's read data into the walker's entry arithmetic. Its timing report shows
the pool's clock pin at 0.609 ns and the capturing flop at 0.427 ns: the pool
was clocked 180 ps late. The flow hung each memory clock pin on one buffer
beside the macro, fed from the net above the nearest register leaf. The
pool's clock pins lie on the macros' far edges, 35 to 170 um from the
nearest leaf buffer, so each buffer's input wire ran up to 192 um from its
driver. Each pin now gets a chain of clock buffers, one each 60 um, from a
tree net that is chosen one level up at a time until the pin arrives within
10 ps of its nearest leaf's flops.

Clock leaves. Run 11 broke the clock slew limit at TT (78.1 ps against 60)
at leaves of the command port's stage clock whose flops spanned 65 to
110 um. A leaf whose sinks span more than 45 um is now split in two.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - memory clock pins, arrival after their nearest leaf, SS, placement
       parasitics
     - 145 ps late at pool bank 3 (698 ps against its leaf's 553)
     - -20.4 to +15.4 ps, through 1 to 6 buffers
   * - clock leaves split
     - none
     - 661
   * - setup after the tree, before repair
     - -378.1 ps
     - -255.1 ps
   * - setup after the tree's repair, placement parasitics
     - -363.8 ps
     - -240.1 ps
   * - hold after the tree's repair, placement parasitics
     - -7.7 ps (11,274 hold buffers)
     - -19.5 ps (12,021 hold buffers), the rest on scan paths of the
       command port
   * - global routing
     - no overflow, M3 60.1%
     - no overflow, M3 59.7%
   * - setup after global routing, SS
     - -378.6 ps, TNS -450.2 ns, 3,004 endpoints
     - -248.8 ps, TNS -334.7 ns, 3,085 endpoints
   * - hold after global routing, SS
     - -44.4 ps, 285 endpoints
     - -35.1 ps, 132 endpoints
   * - clock leaves above 55 ps of slew at SS, global routing
     - 31 or more
     - 6, worst 68.9 ps
   * - slew violations after global routing
     - 11
     - 2, the enables of two clock gates of the write-data store at 321 ps

The worst setup path after global routing is now inside the walker
(``c_data_slot`` and ``c_reason``, -248.8 ps), no longer from the pool.
Two leaves keep more than 60 ps at SS: one of ``u_rx_in``'s gated setup
clock, whose sinks span less than 45 um but whose buffer stands apart from
them, and one with a single flop behind a gate of the write-data store,
whose slew comes from the net above it. Neither change was run through
detailed routing or sign-off here.

The figures at global routing were read in a timing session of the flow on
the database after global routing (``report_worst_slack``, ``report_tns``,
``report_check_types -max_slew`` and the slew at each leaf's flops, with
global-route parasitics). Figures through the memories rest on their
typical-only views and are estimates.

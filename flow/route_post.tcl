# Repair after global routing

source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
set block [ord::get_db_block]

proc route_summary {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "route_post: %s, setup %.1f ps (TNS %.1f ns, %d endpoints), hold %.1f ps (TNS %.1f ns, %d endpoints), %d slew and %d capacitance misses" \
    $when [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
    [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min] $slews $caps]
}

proc route_incremental {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# Report the clock on routed wire, and the clock nets that the router bent
estimate_parasitics -global_routing
report_clock_arrivals $::env(REPORTS_DIR)/5_1_grt_clock.txt
set bent 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getGuides]] == 0} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  set length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / 1000.0}]
  }
  if {$length > 2 * $span + 40} {
    incr bent
    puts [format "route_post: clock net %s routed over %.0f um for a span of %.0f um" [$net getName] $length $span]
  }
}
puts "route_post: $bent clock nets routed over more than twice their span and 40 um"
route_summary "before repair"

# Repair slew and capacitance on routed wire
# Keep a fifth of the slew limit in hand, as after the tree, because in run 39 a placement buffer with 86 loads passed
# here with a tenth in hand and reached 326 ps on detailed wires. A tenth of the capacitance limit is enough.
repair_design -slew_margin 20 -cap_margin 10 -verbose
route_incremental congestion_post_repair_design.rpt
route_summary "after slew repair"

# Repair setup, then hold
# Setup repair takes the worst tenth of the violating endpoints and stops at 300 passes, as after the tree.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 150 -max_iterations 300 -verbose
set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
repair_timing -hold -setup_margin 0 -hold_margin 10 -verbose
report_hold_buffers $known $::env(REPORTS_DIR)/5_1_grt_hold.txt
route_incremental congestion_post_repair_timing.rpt
route_summary "after timing repair"

# Repair antennas on the nets that the repairs rerouted
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

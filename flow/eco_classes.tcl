# ECO violations by class

# One line per class, with the stage's word for when
proc eco_classes {when} {
  foreach {class delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    puts [format "eco: %-6s %-7s %6d endpoints, worst %7.1f ps, total %9.1f ps" $when $class [llength $paths] \
      [expr {[sta::worst_slack_cmd $delay] * 1e12}] [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]
  }
  puts [format "eco: %-6s slew    %6d pins" $when [sta::max_slew_violation_count]]
  puts [format "eco: %-6s cap     %6d pins" $when [sta::max_capacitance_violation_count]]
  puts [format "eco: %-6s antenna %6d nets" $when [check_antennas]]
}

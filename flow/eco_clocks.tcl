# Clock edits of the ECO stage on the routed database
# Each edit moves a clock pin to another net of the same clock, above the same clock gate, so that the function
# stays as it is. The nets whose pins change lose their wires in flow/eco.tcl and are routed again.

# The slow-corner clock arrival of each port register's clock pin after the mean of every register pin of its clock,
# in ps, as {clock {pin ps}}
# Sign-off measures port skew from that mean, which in run 35 lay 13 ps before the port registers' own mean.
proc eco_port_offsets {registers} {
  set result {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $pins {
      if {[dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        dict set result $clock $pin [expr {([dict get $corners slow] - $mean) * 1e12}]
      }
    }
  }
  return $result
}

# The largest distance of a port register's clock arrival from its clock's mean, in ps
proc eco_port_spread {registers} {
  set worst 0.0
  dict for {clock offsets} [eco_port_offsets $registers] {
    foreach offset [dict values $offsets] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

proc eco_pin_iterm {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
}

# The first cell above a clock pin that is not a buffer (a clock gate), or the root net's name where there is none
proc eco_clock_source {iterm} {
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [[$iterm getNet] getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# The clock gate above a clock pin through buffers, or NULL
proc eco_clock_gate {iterm} {
  set source [eco_clock_source $iterm]
  if {[llength $source] == 1 && ![catch {$source getMaster} master] && [string match ICG* [$master getName]]} {
    return $source
  }
  return NULL
}

# A time of the timer's commands in ps
proc eco_ps {time} {
  return [expr {$time / [sta::time_sta_ui 1e-12]}]
}

# The slow-corner late arrival at a pin of the database, in ps
proc eco_arrival {iterm} {
  return [eco_ps [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]]
}

# Clock a late clock gate's port registers from one level higher in the tree
# The tree builder hangs a clock gate on a leaf net and builds the gated tree below it, so that its registers come
# one gate and a tree later than their neighbours. In run 35 the command port's two slot gates put their 128
# registers up to 82 ps after the mean at SS. A gate whose port registers come later than 12 ps inside the limit
# takes its clock from the input of the buffer that drives it, where that keeps each of them 12 ps inside the limit
# on the early side too.
proc eco_raise_gates {block registers limit} {
  set moves 0
  dict for {clock port_offsets} [eco_port_offsets $registers] {
    set gates {}
    dict for {pin offset} $port_offsets {
      set gate [eco_clock_gate [eco_pin_iterm $pin]]
      if {$gate ne "NULL"} {
        dict lappend gates [$gate getName] $offset
      }
    }
    dict for {name offsets} $gates {
      set latest [tcl::mathfunc::max {*}$offsets]
      set earliest [tcl::mathfunc::min {*}$offsets]
      if {$latest <= $limit - 12.0} {
        continue
      }
      set clock_pin [[$block findInst $name] findITerm CLK]
      set buffer [[$clock_pin getNet] getFirstOutput]
      if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        puts "eco: clock gate $name stays, with no buffer above it"
        continue
      }
      set input [[$buffer getInst] findITerm A]
      set gain [expr {[eco_arrival $clock_pin] - [eco_arrival $input]}]
      set line [format "%d port registers %.1f to %.1f ps after the mean of %s, %.1f ps of buffer above" \
        [llength $offsets] $earliest $latest $clock $gain]
      if {$earliest - $gain < 12.0 - $limit} {
        puts "eco: clock gate $name stays: $line"
        continue
      }
      set old [[$clock_pin getNet] getName]
      $clock_pin disconnect
      $clock_pin connect [$input getNet]
      incr moves
      puts "eco: clock gate $name from $old to [[$input getNet] getName]: $line"
    }
  }
  puts "eco: $moves clock gates moved up the tree"
}

# Whether a clock edit stays: total negative setup slack falls by 5 ps or more, the worst hold slack stays above
# -10 ps or above what it was (hold repair follows), and every port register stays within the limit or within what it
# was. A port register later than the limit less 12 ps then gets an SLVT clock buffer in flow/eco.tcl.
proc eco_clock_move_holds {tns hold spread new_tns new_hold new_spread limit} {
  return [expr {$new_tns > $tns + 5.0 && $new_hold >= min($hold, -10.0) && $new_spread <= max($spread, $limit)}]
}

# Move a cell's clock pin to the nearest clock net (driver within 30 um) below the same clock gate or root, through
# buffers only, whose driver's output comes need to need + 25 ps later (direction 1) or earlier (direction -1), where
# the move holds (eco_clock_move_holds).
proc eco_move_clock {inst direction need clock_nets registers limit} {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set source [eco_clock_source $clock_pin]
  set now [eco_arrival $clock_pin]
  lassign [$clock_pin getAvgXY] found x y
  set candidates {}
  foreach net $clock_nets {
    if {$net eq [$clock_pin getNet]} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set shift [expr {$direction * ([eco_arrival $driver] - $now)}]
    if {$distance > 30000 || $shift < $need || $shift > $need + 25.0 || [eco_clock_source $driver] ne $source} {
      continue
    }
    lappend candidates [list $distance $net $shift]
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 2] {
    lassign $candidate distance net shift
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set spread [eco_port_spread $registers]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    set new_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set new_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set new_spread [eco_port_spread $registers]
    set line [format "%.1f ps %s, %.1f um away, total %.1f to %.1f ps, hold %.1f to %.1f ps, port registers within %.1f to %.1f ps" \
      $shift [expr {$direction > 0 ? "later" : "earlier"}] [expr {$distance / 1000.0}] $tns $new_tns $hold $new_hold \
      $spread $new_spread]
    if {[eco_clock_move_holds $tns $hold $spread $new_tns $new_hold $new_spread $limit]} {
      puts "eco: clock of $name from [$old getName] to [$net getName]: $line"
      return 1
    }
    $clock_pin disconnect
    $clock_pin connect $old
    puts "eco: clock of $name stays on [$old getName], not [$net getName]: $line"
  }
  if {[llength $candidates] == 0} {
    puts "eco: clock of $name has no clock net nearby [format %.1f $need] to [format %.1f [expr {$need + 25.0}]] ps [expr {$direction > 0 ? "later" : "earlier"}]"
  }
  return 0
}

# Delay a cell's clock pin by up to two BUFx2 clock buffers beside it, until it comes need ps later, where that holds
# (eco_clock_move_holds). The new nets have no parasitics until they are routed, so the timing is optimistic on them.
proc eco_delay_clock {block inst need registers limit} {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  set now [eco_arrival $clock_pin]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$inst getLocation] x y
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set spread [eco_port_spread $registers]
  set input $old
  set added {}
  for {set k 0} {$k < 2} {incr k} {
    set buffer_name "eco_clock_delay_${::eco_clock_delays}_$k"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lappend added $buffer $net
    set input $net
    if {[eco_arrival $clock_pin] - $now >= $need} {
      break
    }
  }
  set shift [expr {[eco_arrival $clock_pin] - $now}]
  set new_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set new_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set new_spread [eco_port_spread $registers]
  set line [format "%d buffers, %.1f ps later, total %.1f to %.1f ps, hold %.1f to %.1f ps, port registers within %.1f to %.1f ps" \
    [expr {[llength $added] / 2}] $shift $tns $new_tns $hold $new_hold $spread $new_spread]
  if {$shift >= $need && [eco_clock_move_holds $tns $hold $spread $new_tns $new_hold $new_spread $limit]} {
    incr ::eco_clock_delays
    puts "eco: clock of $name delayed from [$old getName]: $line"
    return 1
  }
  $clock_pin disconnect
  $clock_pin connect $old
  foreach {buffer net} $added {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "eco: clock of $name stays undelayed: $line"
  return 0
}
set ::eco_clock_delays 0

# Skew the clocks of each path still under 0 ps
# In run 35 the tree clocked rx_in's qs_ready and the parser's locate_dependent about 70 ps before the mean of clk,
# and their paths from rx_in's beat registers, clocked 40 ps after it, missed by 20.2 and 12.5 ps after the Vt swap.
# The capturing flop or clock gate is clocked later where a nearby net allows, else a capturing flop through clock
# buffers of its own, else the launching flop earlier, each by 5 ps more than the slack asks, or 10 ps through new
# buffers, whose nets have no parasitics yet. The parser's locate_dependent has no later net within 100 um.
proc eco_skew_paths {block registers limit} {
  set clock_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend clock_nets $net
    }
  }
  # A move retimes the block, which frees the path ends, so the ends of the paths are taken first
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend paths [list [get_property $path_end endpoint] [get_property $path_end startpoint]]
  }
  set moves 0
  foreach path $paths {
    lassign $path endpoint startpoint
    set slack [eco_ps [get_property $endpoint slack_max]]
    set capture [sta::sta_to_db_inst [$endpoint instance]]
    if {$slack < 0.0 && $capture ne "NULL" && [$capture findITerm CLK] ne "NULL"} {
      incr moves [eco_move_clock $capture 1 [expr {5.0 - $slack}] $clock_nets $registers $limit]
    }
    set slack [eco_ps [get_property $endpoint slack_max]]
    if {$slack < 0.0 && $capture ne "NULL" && [$capture findITerm CLK] ne "NULL"
        && ![string match ICG* [[$capture getMaster] getName]]} {
      incr moves [eco_delay_clock $block $capture [expr {10.0 - $slack}] $registers $limit]
    }
    set slack [eco_ps [get_property $endpoint slack_max]]
    if {$slack < 0.0 && ![$startpoint is_top_level_port]} {
      set launch [sta::sta_to_db_inst [$startpoint instance]]
      if {$launch ne "NULL" && [$launch findITerm CLK] ne "NULL"} {
        incr moves [eco_move_clock $launch -1 [expr {5.0 - $slack}] $clock_nets $registers $limit]
      }
    }
  }
  puts "eco: $moves clock pins moved for setup"
}

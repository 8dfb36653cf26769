# Hold ECO on the routed database: repair and placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time on the wires that flow/eco_extract.tcl extracted from this database
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

source $::env(FLOW_DIR)/eco_classes.tcl
eco_classes before

# Global-route guides of every signal net, by name
proc eco_guides {block} {
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set guides [$net getName] [lsort $boxes]
  }
  return $guides
}

# Pins of every signal net, by name
proc eco_pin_sets {block} {
  set sets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

# Pin shapes of a master, by pin name
proc eco_pin_shapes {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc eco_same_pins {old new} {
  return [expr {$old eq $new || [eco_pin_shapes $old] eq [eco_pin_shapes $new]}]
}

# Record cells, pins and guides before the change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [eco_pin_sets $block]
set guides_before [eco_guides $block]
global_route -start_incremental

# Port registers
# Sign-off holds each port register's clock arrival to within 5% of the period of its clock's mean at every corner.
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/eco_clocks.tcl
set registers [port_registers]
set limit [eco_ps [expr {0.05 * [get_property [get_clocks clk] period]}]]
eco_raise_gates $block $registers $limit

# Move loads of a net to a new buffer
# net_loads maps a net's name to {load_pin_name {driver load}}. The buffer stands the given fraction of the way
# from the driver to the loads' centre.
proc eco_split {block net_loads master_name prefix fraction} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  dict for {net_name entries} $net_loads {
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
    set output [odb::dbNet_create $block "${prefix}_${count}_net"]
    set xs {}
    set ys {}
    dict for {name entry} $entries {
      lassign $entry driver load
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$driver getAvgXY] found driver_x driver_y
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: split %s at %.1f,%.1f for %d of its loads into %s" $net_name [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}] [dict size $entries] [$buffer getName]]
    incr count
  }
  return $count
}

# Loads to move off nets over the slew limit, by net
# The resizer's slew repair stops on a routed database as its setup buffering does. The loads that the report lists,
# and at least the half of the net's loads farthest from the driver, move to a buffer at their centre. In run 39 a
# placement buffer with 86 loads reached 326 ps at 17 of them at SS and 344 ps at 27 at FF on detailed wires.
proc eco_slew_loads {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set load [$block findITerm $name]
    if {$load eq "NULL" || [$load getNet] eq "NULL" || [[$load getNet] getSigType] ne "SIGNAL"
        || [$load isOutputSignal] || [[$load getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend nets [[$load getNet] getName] $load
  }
  set loads [dict create]
  dict for {net_name violators} $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distances {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
      }
    }
    set far [lrange [lsort -integer -decreasing -index 0 $distances] 0 [expr {([llength $distances] + 1) / 2 - 1}]]
    foreach load [concat $violators [lmap entry $far {lindex $entry 1}]] {
      dict set loads $net_name [$load getName] [list $driver $load]
    }
  }
  return $loads
}
set slew_loads [eco_slew_loads $block]
set split [eco_split $block $slew_loads BUFx12f_ASAP7_75t_SL eco_slew 1.0]
puts "eco: $split nets split for slew"
eco_classes slew

# Swap the cells of paths under 10 ps of setup slack to SLVT of the same footprint, the capturing cell too
# The margin covers the nets that the ECO routes again. A swapped cell keeps its wires, so the extraction still holds. The resizer's own Vt swap re-estimates the nets of
# every cell that it touches, which put run 29's worst path at -5.9 ps where its wires gave -33.8 ps. SLVT may take
# up to 35% of the cells.
proc eco_swap_paths {margin} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set points [get_property $path_end points]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" && $point ne [lindex $points end]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [regsub {_ASAP7_75t_[LR]$} $old {_ASAP7_75t_SL}]
      if {$new ne $old && [eco_same_pins $old $new]} {
        $inst swapMaster [[ord::get_db] findMaster $new]
        incr swapped
      }
    }
  }
  return $swapped
}
for {set round 1} {$round <= 4} {incr round} {
  set swapped [eco_swap_paths [expr {10.0 * [sta::time_sta_ui 1e-12]}]]
  puts "eco: round $round, $swapped cells swapped to SLVT"
  if {$swapped == 0} {
    break
  }
}
eco_classes swapped

# Split the long wires of the paths that miss setup
# In run 29 the command port's stage clock gate enable crossed 145, 110 and 147 um of wire in three nets, which took
# 146 ps at up to 199 ps of slew. The resizer's setup buffering stops on a routed database (RSZ-0074), so the loads
# of a net that a path under the margin reaches over more than 25 ps of wire move to a new buffer, half way from the
# driver to their centre.
proc eco_split_long_wires {block margin wire_ps} {
  set loads [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"
          && $arrival - $previous_arrival > $wire_ps} {
        set driver [sta::sta_to_db_pin $previous]
        set load [sta::sta_to_db_pin $pin]
        if {$driver ne "NULL" && $load ne "NULL" && [[$load getNet] getSigType] eq "SIGNAL"} {
          dict set loads [[$load getNet] getName] [$load getName] [list $driver $load]
        }
      }
      set previous $pin
      set previous_arrival $arrival
    }
  }
  return [eco_split $block $loads BUFx6f_ASAP7_75t_SL eco_split 0.5]
}

set split [eco_split_long_wires $block 0.0 25.0]
puts "eco: $split nets split"

# Time the split
# The new nets have no parasitics until they are routed, so this timing is optimistic on them.
eco_classes split

# Skew the clocks of the paths still under 0 ps (flow/eco_clocks.tcl)
eco_skew_paths $block $registers $limit
eco_classes skewed

# Speed up the port registers that the tree clocks late
# In run 29 five tracker response registers on one leaf came 45.2 ps late at SS. Their clock buffer moves to the
# fastest Vt of the same footprint, which keeps its wires, when a register is later than 12 ps inside the limit.
dict for {clock offsets} [eco_port_offsets $registers] {
  set drivers {}
  dict for {pin offset} $offsets {
    if {$offset > $limit - 12.0} {
      set driver [[[eco_pin_iterm $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
      puts [format "eco: port register %s %.1f ps after the mean of %s" [get_full_name [$pin instance]] $offset $clock]
    }
  }
  dict for {name driver} $drivers {
    set old [[$driver getMaster] getName]
    set new [regsub {_ASAP7_75t_[LR]$} $old {_ASAP7_75t_SL}]
    if {$new ne $old && [eco_same_pins $old $new]} {
      $driver swapMaster [[ord::get_db] findMaster $new]
      puts "eco: clock buffer $name from $old to $new"
    } else {
      puts "eco: clock buffer $name stays $old"
    }
  }
}

# Repair hold
# Hold repair adds buffers at the loads and keeps the setup slack. With a margin of 15 ps it added 3,928 buffers to
# run 29's route for 4 endpoints under 0 ps, so the margin is 5 ps, and sign-off judges what is left.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize with every old cell of unchanged outline and pins locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [eco_same_pins [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Free the neighbours where a new cell finds no room
# Their nets are routed again with the rest below.
if {!$legal} {
  puts "eco: legalizing with every cell free, since with the old cells locked it failed: $message"
  detailed_placement
}
check_placement -verbose

# Route the changed nets globally, over the wires of the others
# Incremental global routing counts every routed wire as a blockage, so rerouted nets in a full region overflow
# there (GRT-0116 on run 29's route after a few hundred changes). Detailed routing below then rips up what it needs.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Collect the nets of new, resized and moved cells
# A cell swapped to a master with the same outline and pin shapes keeps its wires.
set touched [dict create]
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]
      && [eco_same_pins [lindex [dict get $before $name] 0] [lindex $now 0]]} {
    incr swapped
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $swapped cells swapped in place, $changed cells new, resized or moved, on [dict size $touched] nets"

# Add the nets whose pins or guides changed
# A wire left outside its net's new guides breaks in detailed routing.
dict for {name pins} [eco_pin_sets $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name boxes} [eco_guides $block] {
  if {[dict exists $guides_before $name] && [dict get $guides_before $name] ne $boxes} {
    dict set touched $name [$block findNet $name]
  }
}

# Destroy their wires
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route again, $destroyed of them still wired"

# Save the changed placement with the changed nets unrouted
# flow/eco_route.tcl routes them in a session of its own, so that a stopped route starts again from here.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_placed.sdc

# Memory clocks and timing repair after the tree

# Find the nets of a tree that drive leaf buffers, walking down through its buffers
# A leaf is a net that drives flops. The nets one level above the leaves arrive a buffer earlier than the flops.
proc leaf_parents {root} {
  set parents {}
  set nets [list [list $root ""]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parent
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output $net]
        }
      } elseif {[string match {SDF*} $master] || [string match {DFF*} $master]} {
        incr flops
      }
    }
    if {$flops > 0 && $parent ne "" && [$parent getFirstOutput] ne "NULL"} {
      dict set parents [$parent getName] $parent
    }
  }
  return [dict values $parents]
}

# Give each memory clock pin a buffer of its own beside it, fed from the nearest net one level above the leaves
# The buffer stands in for a leaf buffer, so the macro gets about the flops' insertion delay. A long leaf wire to
# the macro, loaded by its clock pin, would add hundreds of picoseconds.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set parents_of {}
set count 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {![dict exists $parents_of $net_name]} {
    dict set parents_of $net_name [leaf_parents [$block findNet $net_name]]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach parent [dict get $parents_of $net_name] {
    lassign [[$parent getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no tree net above a leaf of $net_name for $inst_name/$pin_name"
  }
  set name "clkbuf_memory_$count"
  incr count
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  puts [format "cts_post: %s/%s buffered from %s, %.1f um away" $inst_name $pin_name [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# Regroup the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_reorder.tcl

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc

# Time hold from scan_in again, so that hold repair covers the first scan flop of each chain, which shift mode
# times from the port (15 chains missed by up to 76 ps in run 11). Setup from scan_in keeps its one-period bound.
unset_path_exceptions -hold -from [get_ports scan_in*]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
report_clock_arrivals $::env(REPORTS_DIR)/4_cts_clock.txt
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold
# Setup repair takes the worst tenth of the violating endpoints and stops at 300 passes, as after placement,
# because with every endpoint and no pass limit it ran for over half an hour without moving the worst slack.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 150 -max_iterations 300 -verbose

# Repair slew again
# Setup repair clones gates next to their far loads (14 at placement in run 8), and in run 11 the enable and
# scan-enable nets of two cloned slot clock gates spanned 220 um unbuffered, with 0.70 ns of slew at sign-off.
repair_design -verbose

repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

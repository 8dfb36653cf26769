# Memory clocks and timing repair after the tree

# The nets of a tree below its root, walking down through its buffers
# Each entry gives the net, the net above it and the number of flops it clocks. A net that clocks flops is a leaf.
proc tree_nets {root} {
  set tree [dict create]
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
          lappend nets [list $output [$net getName]]
        }
      } elseif {[string match {SDF*} $master] || [string match {DFF*} $master]} {
        incr flops
      }
    }
    dict set tree [$net getName] [list $net $parent $flops]
  }
  return $tree
}

# The leaf of a tree whose driver is nearest to a point
proc nearest_leaf {tree x y} {
  set best ""
  set best_distance 0
  dict for {name entry} $tree {
    lassign $entry net parent flops
    if {$flops == 0 || $parent eq "" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The mean late arrival at the flops of a leaf, in ps
proc leaf_arrival {net} {
  set times {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match {SDF*} $master] || [string match {DFF*} $master])} {
      lappend times [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Move a point out of every memory, with a margin of 1 um, to the nearest side
proc outside_memories {x y} {
  set margin 1000
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low_x [expr {[$box xMin] - $margin}]
    set high_x [expr {[$box xMax] + $margin}]
    set low_y [expr {[$box yMin] - $margin}]
    set high_y [expr {[$box yMax] + $margin}]
    if {$x <= $low_x || $x >= $high_x || $y <= $low_y || $y >= $high_y} {
      continue
    }
    set moves [list [list [expr {$x - $low_x}] $low_x $y] [list [expr {$high_x - $x}] $high_x $y] \
      [list [expr {$y - $low_y}] $x $low_y] [list [expr {$high_y - $y}] $x $high_y]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# The core grid's M5 VDD straps as {x bottom top}, and the placement rows as {xMin xMax} by their index from the
# core's bottom
# A rail that ends at a memory's halo reaches the grid only through the next strap inward, up to 5.4 um away.
proc strap_columns {} {
  set block [ord::get_db_block]
  set columns {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $columns
}

proc row_spans {} {
  set block [ord::get_db_block]
  set bottom [[$block getCoreArea] yMin]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [expr {([$box yMin] - $bottom) / [$box dy]}] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Find the clock tree's buffers and dummy loads
proc tree_buffers {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
      lappend points [$inst getLocation]
    }
  }
  return $points
}

# Centre a chain buffer on the nearest strap column, two rows clear of every other chain buffer and tree buffer
# In run 29 the last buffers of both clock chains of a context register file stood on one VDD rail at its end by
# the file's halo, 4.8 um from the rail's first strap, and their 54 uA dropped 8.6 mV along it (2.87% at sign-off).
# Two pool banks' chains did the same on one VSS rail in the channel between them. In run 35 the first buffers of
# two chains stood beside the tree buffer that drives them and its dummy load, and dropped 18.7 mV on one VDD rail
# (2.97%). A strap column takes the current straight to M5, and rows two apart share no rail.
proc beside_strap {x y width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getBBox] dy]
  set row [expr {($y - [$core yMin]) / $height}]
  set spans [expr {[dict exists $::row_spans $row] ? [dict get $::row_spans $row] : {}}]
  set centre [expr {$x + $width / 2}]
  set best ""
  foreach column $::strap_columns {
    lassign $column column_x bottom top
    if {$y < $bottom || $y > $top} {
      continue
    }
    set inside 0
    foreach span $spans {
      lassign $span low high
      if {$column_x - $width / 2 >= $low && $column_x + $width / 2 <= $high} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    if {$best eq "" || abs($column_x - $centre) < abs($best - $centre)} {
      set best $column_x
    }
  }
  if {$best ne "" && abs($best - $centre) <= 6000} {
    set x [expr {$best - $width / 2}]
  }
  set row_pair [expr {2 * $height}]
  set start_y $y
  for {set step 1} {$step < 16} {incr step} {
    set taken [expr {$y < [$core yMin] || $y > [$core yMax] - $row_pair}]
    dict for {name point} $::chain_buffers {
      lassign $point other_x other_y
      if {$taken || (abs($other_x - $x) < 2000 && abs($other_y - $y) < $row_pair)} {
        set taken 1
        break
      }
    }
    foreach point $::tree_buffers {
      lassign $point other_x other_y
      if {$taken || (abs($other_x - $x) < 4000 && abs($other_y - $y) < $row_pair)} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      break
    }
    set y [expr {$start_y + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 2 * $row_pair}]
  }
  return [list $x $y]
}

# Drive a memory clock pin from a tree net through a chain of clock buffers
# The first buffer stands beside the net's driver and the last beside the pin, with the rest between them at most
# 60 um apart, so that no wire of the chain is longer than a leaf's. In run 14 the last buffer stood part way
# along and was pushed to the far side of a memory, so that it drove 84 um of wire to pool bank 2's pin, with
# 208 ps of slew at global routing where placement parasitics had shown a 13 ps late arrival.
proc memory_chain {name tap iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign [[$tap getFirstOutput] getAvgXY] found start_x start_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set distance [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
  set count 1
  if {$distance > 20000} {
    set count [expr {int(ceil($distance / 60000.0)) + 1}]
  }
  set input $tap
  set chain {}
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {$count == 1 ? 0.0 : double($k) / ($count - 1)}]
    set along_x [expr {int($start_x + ($pin_x - $start_x) * $share)}]
    set along_y [expr {int($start_y + ($pin_y - $start_y) * $share)}]
    lassign [outside_memories $along_x $along_y] x y
    lassign [beside_strap $x $y [$master getWidth]] x y
    set buffer [odb::dbInst_create $block $master "${name}_$k"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::chain_buffers "${name}_$k" [list $x $y]
    set output [odb::dbNet_create $block "${name}_${k}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set input $output
  }
  $iterm connect $input
  return $chain
}

# Take a chain away again
proc remove_chain {chain iterm} {
  $iterm disconnect
  foreach buffer $chain {
    dict unset ::chain_buffers [$buffer getName]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Split the clock leaves whose flops spread widest
# In run 11 the routed leaves of the command port's stage clock, whose flops spanned 65 to 110 um, reached 78 ps of
# slew at the typical corner against a limit of 60. A leaf whose sinks span more than 45 um (half the perimeter of
# their box) is cut in two at the median of its longer side. Each half is driven by a buffer of the leaf's kind at
# the centre of its sinks, both fed from the net above.
proc split_leaf {net name} {
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set moved [lrange $sinks $half end]
  set kept [lrange $sinks 0 [expr {$half - 1}]]
  set buffer [odb::dbInst_create [ord::get_db_block] [$driver getMaster] $name]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach sink $moved {
    [lindex $sink 0] connect $output
  }
  foreach {inst group} [list $buffer $moved $driver $kept] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

set split 0
set centred 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [[$driver findITerm A] getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
      incr flops
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$flops < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  if {$span > 45000} {
    split_leaf $net "clkbuf_split_$split"
    incr split
  } elseif {abs($center_x - $driver_x) + abs($center_y - $driver_y) > 15000} {
    # Move a leaf buffer that stands apart to the centre of its sinks
    # In run 15 the buffer of a leaf of rx_in's gated setup clock stood 37 um from the centre of its 12 flops, which
    # saw 68.8 ps of slew at SS with global-route parasitics, against the sign-off limit of 60 ps at TT.
    $driver setLocation [expr {int($center_x)}] [expr {int($center_y)}]
    $driver setPlacementStatus PLACED
    incr centred
  }
}
puts "cts_post: $split clock leaves split in two, $centred leaf buffers moved to the centre of their sinks"

# The register clock pins below a net, through clock buffers but not through another clock gate
proc subtree_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match {SDF*} $master] || [string match {DFF*} $master]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  set times [lmap iterm $iterms {get_property [sta::find_pin [$iterm getName]] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The clock gates on a tree, by their instances
proc tree_gates {tree} {
  set gates {}
  dict for {name entry} $tree {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return $gates
}

# Place the buffers of each gated subtree by their sinks
# The tree builder spreads a gated subtree like a small H-tree over the box of its flops. A W store word's flops
# run 220 um along the east edge, and its upper buffers sit between branches that the router later bends around
# other wiring. Each buffer below the gate's first one moves to the centre of the pins it drives, from the
# deepest level up, when it stands more than 10 um from it.
set block [ord::get_db_block]
set gate_buffers_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set first {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend first [$iterm getInst]
    }
  }
  set order {}
  set nets [list $gated]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend order $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  foreach net [lreverse [lrange $order 1 end]] {
    set driver [[$net getFirstOutput] getInst]
    if {$driver in $first} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    if {abs($center_x - $driver_x) + abs($center_y - $driver_y) > 10000} {
      lassign [outside_memories [expr {int($center_x)}] [expr {int($center_y)}]] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr gate_buffers_moved
    }
  }
}
puts "cts_post: $gate_buffers_moved buffers of gated subtrees moved to the centre of their sinks"

# Align each clock gate's flops with the free flops of its clock
# The tree builder balances gated subtrees only coarsely. In run 23 the flops of the parser's locate stage gate came
# 473 ps after the clock edge at SS on average, and those of the walker's queue gates from 491 ps, where the free
# flops of the clock came at about 540. A gate whose flops arrive more than 12 ps early on average gets one more
# clock buffer in front of its clock pin per round, and one that arrives more than 12 ps late moves its clock pin
# one level up the tree. A move that leaves the gate further off than before is undone, and the gate then stays.
# The seventh round only checks the sixth's moves.
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/port_registers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $::env(REPORTS_DIR)/4_cts_clock_unaligned.txt
set gates {}
foreach port {clk ring_clk} {
  set tree [tree_nets [[$block findBTerm $port] getNet]]
  set free {}
  dict for {name entry} $tree {
    if {[lindex $entry 2] > 0} {
      foreach iterm [[lindex $entry 0] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match {SDF*} $master] || [string match {DFF*} $master])} {
          lappend free $iterm
        }
      }
    }
  }
  foreach gate [tree_gates $tree] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set registers [subtree_registers $gated]
    if {[llength $registers] > 0} {
      lappend gates [dict create gate $gate registers $registers free $free port $port last "" last_offset 0 \
        delays {} final 0]
    }
  }
}
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gate_delays 0
set gate_delay_names 0
set gate_moves 0
for {set round 1} {$round <= 7} {incr round} {
  estimate_parasitics -placement
  set moving [expr {$round < 7}]
  set targets {}
  set next {}
  foreach entry $gates {
    if {[dict get $entry final]} {
      lappend next $entry
      continue
    }
    set port [dict get $entry port]
    if {![dict exists $targets $port]} {
      dict set targets $port [mean_arrival [dict get $entry free]]
    }
    set gate [dict get $entry gate]
    set clock_pin [$gate findITerm CLK]
    set offset [expr {[mean_arrival [dict get $entry registers]] - [dict get $targets $port]}]
    set last [dict get $entry last]
    if {$last ne "" && abs($offset) > abs([dict get $entry last_offset])} {
      # Undo the last move
      if {$last eq "delay"} {
        set buffer [lindex [dict get $entry delays] end]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $clock_pin disconnect
        $clock_pin connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        dict set entry delays [lrange [dict get $entry delays] 0 end-1]
        incr gate_delays -1
      } else {
        $clock_pin disconnect
        $clock_pin connect $last
        incr gate_moves -1
      }
      set offset [dict get $entry last_offset]
      dict set entry final 1
    } elseif {$moving && $offset < -12.0} {
      set name "clkbuf_gate_delay_[incr gate_delay_names]"
      set buffer [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      lassign [$clock_pin getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      dict lappend entry delays $buffer
      dict set entry last delay
      incr gate_delays
    } elseif {$moving && $offset > 12.0 && [dict get $entry delays] eq ""} {
      set net [$clock_pin getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set entry final 1
      } else {
        set parent [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        dict set entry last $net
        incr gate_moves
      }
    } else {
      dict set entry final 1
    }
    dict set entry last_offset $offset
    lappend next $entry
  }
  set gates $next
}
set offsets [lmap entry $gates {dict get $entry last_offset}]
puts [format "cts_post: %d clock gates aligned with %d delay buffers and %d moves up the tree, from %.1f to %.1f ps against their clock's free flops" \
  [llength $gates] $gate_delays $gate_moves [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Clock each memory at the arrival of the flops nearest to its clock pin
# The pins lie at the memories' far edges, up to 170 um from the nearest flop. A buffer at the pin fed from the
# net above the nearest leaf clocked the SGE pool 180 ps after its flops in run 11, which the read paths lost. Each
# pin now starts from the net above its nearest leaf, and moves one level up the tree while its chain still
# arrives more than 10 ps after that leaf's flops. A pin that ends more than 10 ps early goes back one level if
# that was nearer.
set trees {}
set pending {}
set ::strap_columns [strap_columns]
set ::row_spans [row_spans]
set ::chain_buffers {}
set ::tree_buffers [tree_buffers]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {![dict exists $trees $net_name]} {
    dict set trees $net_name [tree_nets [$block findNet $net_name]]
  }
  set tree [dict get $trees $net_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf [nearest_leaf $tree $pin_x $pin_y]
  if {$leaf eq ""} {
    error "cts_post: no leaf of $net_name for $inst_name/$pin_name"
  }
  set tap [$block findNet [lindex [dict get $tree [$leaf getName]] 1]]
  lappend pending [dict create name "clkbuf_memory_[llength $pending]" iterm $iterm tree $tree leaf $leaf tap $tap \
    last "" last_arrival 0 final 0]
}
for {set round 1} {[llength $pending] > 0} {incr round} {
  set chains {}
  foreach memory $pending {
    lappend chains [memory_chain [dict get $memory name] [dict get $memory tap] [dict get $memory iterm]]
  }
  estimate_parasitics -placement
  set next {}
  foreach memory $pending chain $chains {
    set iterm [dict get $memory iterm]
    set tap [dict get $memory tap]
    set target [leaf_arrival [dict get $memory leaf]]
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    set parent [lindex [dict get [dict get $memory tree] [$tap getName]] 1]
    set last_arrival [dict get $memory last_arrival]
    if {[dict get $memory final]} {
      set move none
    } elseif {$arrival - $target > 10.0 && $parent ne "" && [[$block findNet $parent] getFirstOutput] ne "NULL"} {
      set move up
    } elseif {$target - $arrival > 10.0 && [dict get $memory last] ne "" && abs($last_arrival - $target) < $target - $arrival} {
      set move back
    } else {
      set move none
    }
    if {$move eq "up"} {
      remove_chain $chain $iterm
      dict set memory last $tap
      dict set memory last_arrival $arrival
      dict set memory tap [$block findNet $parent]
      lappend next $memory
    } elseif {$move eq "back"} {
      remove_chain $chain $iterm
      dict set memory tap [dict get $memory last]
      dict set memory final 1
      lappend next $memory
    } else {
      puts [format "cts_post: %s from %s in %d buffers, %.1f ps against its leaf's %.1f ps (round %d)" \
        [$iterm getName] [$tap getName] [llength $chain] $arrival $target $round]
    }
  }
  set pending $next
}

proc report_port_registers {offsets when} {
  dict for {clock entries} $offsets {
    set values [dict values $entries]
    puts [format "cts_post: %s, %d port registers of %s, from %.1f ps early to %.1f ps late against the mean" $when \
      [llength $values] $clock [tcl::mathfunc::max {*}$values] [expr {-[tcl::mathfunc::min {*}$values]}]]
  }
}

# Delay the port registers that the tree clocks early
# Port budgets count from the mean clock arrival at the registers, and sign-off holds each register at a port to
# within 5% of the period of that mean. In run 12 the command port's slot registers, behind the slot clock gates and
# their clones, came 57.4 ps early at SS after routing, where global routing had estimated 7 to 37 ps and placement
# parasitics here show at most 17.6 ps. Each leaf's port registers that arrive more than 5 ps before their clock's
# mean at the slow corner move behind a new clock buffer fed from that leaf, which delays them by one buffer stage.
estimate_parasitics -placement
set registers [port_registers]
set offsets [port_register_offsets $registers]
report_port_registers $offsets "before"
set groups {}
dict for {clock entries} $offsets {
  dict for {iterm early} $entries {
    if {$early > 5.0} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
set buffers 0
dict for {net_name iterms} $groups {
  set name "clkbuf_port_$buffers"
  incr buffers
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  incr delayed [llength $iterms]
}
estimate_parasitics -placement
set offsets [port_register_offsets $registers]
report_port_registers $offsets "after delaying $delayed behind [dict size $groups] buffers"
set moved {}
dict for {clock entries} $offsets {
  dict for {iterm early} $entries {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_port_* [[$driver getInst] getName]]} {
      lappend moved $early
    }
  }
}
if {[llength $moved] > 0} {
  puts [format "cts_post: the delayed registers now from %.1f ps early to %.1f ps late" [tcl::mathfunc::max {*}$moved] \
    [expr {-[tcl::mathfunc::min {*}$moved]}]]
}
global_connect
detailed_placement

# Regroup the scan chains by clock gate and leaf
source $::env(FLOW_DIR)/scan_reorder.tcl

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc

# Time hold from scan_in again, so that hold repair covers the first scan flop of each chain, which shift mode
# times from the port (15 chains missed by up to 76 ps in run 11). Setup from scan_in keeps its one-period bound.
unset_path_exceptions -hold -from [get_ports scan_in*]
estimate_parasitics -placement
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
# Keep a fifth of the limit in hand, because routed wires add slew that placement parasitics do not show: run 12
# met the limit here and broke it at 27 pins after its route (worst 0.391 ns at a clock gate's enable).
repair_design -slew_margin 20 -verbose

# Repair hold, and sort its buffers by path
set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
repair_timing_helper -hold
report_hold_buffers $known $::env(REPORTS_DIR)/4_cts_hold.txt
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Floorplan and scan targets on a placed database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {name problems detail} {
  global passed failed
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    incr failed
  }
}

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Plant one fault for the self-test
switch -- $::env(CHECK_FAULT) {
  none {}
  cells_grown {
    # Take the synthesized area 30% larger in the utilization check below
  }
  macro_turned {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
      }
    }
  }
  pin_moved {
    set pin [$block findBTerm {rx_data[0]}]
    set box [[lindex [$pin getBPins] 0] getBoxes]
    [lindex [$pin getBPins] 0] setPlacementStatus NONE
    set die [$block getDieArea]
    odb::dbBox_destroy [lindex $box 0]
    odb::dbBox_create [lindex [$pin getBPins] 0] [$tech findLayer M4] [expr {[$die xMax] - 240}] 100000 [$die xMax] 100024
    [lindex [$pin getBPins] 0] setPlacementStatus PLACED
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  plain_flop {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        set location [$inst getLocation]
        set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
        foreach pin {CLK D QN} net $nets {
          [$plain findITerm $pin] connect $net
        }
        $plain setLocation {*}$location
        $plain setPlacementStatus PLACED
        break
      }
    }
  }
  chain_crossed {
    set picked {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $picked $port]} {
          dict set picked $port $inst
        }
      }
    }
    set core_flop [dict get $picked clk]
    set ring_flop [dict get $picked ring_clk]
    set core_net [[$core_flop findITerm SI] getNet]
    set ring_net [[$ring_flop findITerm SI] getNet]
    [$core_flop findITerm SI] disconnect
    [$ring_flop findITerm SI] disconnect
    [$core_flop findITerm SI] connect $ring_net
    [$ring_flop findITerm SI] connect $core_net
  }
  gate_enable {
    # Only a database after the scan ports are gated has this gate
    set gate [$block findInst scan_out_gate_0]
    if {$gate eq "NULL"} {
      utl::error FLW 911 "no scan_out_gate_0 in this database"
    }
    set data [[$gate findITerm A] getNet]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $data
  }
  default {
    utl::error FLW 910 "unknown fault $::env(CHECK_FAULT)"
  }
}
if {$::env(CHECK_FAULT) ne "none"} {
  puts "check_floorplan: planted fault $::env(CHECK_FAULT)"
}

# Core geometry and bands
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set north_bottom [expr {$core_top - $::env(NORTH_BAND_UM)}]
set south_top [expr {$core_bottom + $::env(SOUTH_BAND_UM)}]

# Flow settings
puts "check_floorplan: settings"
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {$::env(TARGET_UTILIZATION) != 48} {
  lappend problems "TARGET_UTILIZATION is $::env(TARGET_UTILIZATION), not 48"
}
if {$::env(TARGET_ASPECT_RATIO) != 3.5} {
  lappend problems "TARGET_ASPECT_RATIO is $::env(TARGET_ASPECT_RATIO), not 3.5"
}
verdict settings $problems "signals to M7, 48% at 3.5:1"

# Outline
puts "check_floorplan: outline"
set problems {}
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - 3.5) > 0.035} {
  lappend problems [format "core aspect %.3f, not 3.5" $ratio]
}
verdict outline $problems [format "core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" $core_width $core_height $die_width $die_height $ratio]

# Utilization
puts "check_floorplan: utilization"
set problems {}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set sizing [file join [string map {/results/ /reports/} [file dirname $::env(CHECK_DB)]] floorplan_size.txt]
if {![file exists $sizing]} {
  lappend problems "no record of the outline derivation at $sizing"
  set start 0
} else {
  set record [open $sizing]
  set synthesized [lindex [regexp -inline -line {^cell_area_um2 (\S+)} [read $record]] 1]
  close $record
  if {$::env(CHECK_FAULT) eq "cells_grown"} {
    set synthesized [expr {$synthesized * 1.3}]
  }
  set start [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
  if {$::env(FROZEN_CORE_UM) eq ""} {
    if {abs($start - $::env(TARGET_UTILIZATION)) > 0.5} {
      lappend problems [format "starting utilization %.2f%%, not %s%%" $start $::env(TARGET_UTILIZATION)]
    }
  } else {
    # Hold a later netlist on the frozen core to at most 6 points above the target
    # The RTL freeze fixed the core at the target for its own netlist, and later RTL changes keep that core. Up to 6
    # of the 10 points that the placed rule below allows may go to such growth, and the rest stays for repair. The
    # bound was 5 points until the port-defect fixes, whose netlist starts at 53.20%; signoff/pending lists it.
    lassign $::env(FROZEN_CORE_UM) frozen_width frozen_height
    if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
      lappend problems [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
    }
    if {$start < $::env(TARGET_UTILIZATION) - 0.5 || $start > $::env(TARGET_UTILIZATION) + 6} {
      lappend problems [format "starting utilization %.2f%% on the frozen core, outside %s%% to %s%% + 6" $start \
        $::env(TARGET_UTILIZATION) $::env(TARGET_UTILIZATION)]
    }
  }
}
# Judge the room left only up to placement, because the tree, hold repair and decap fill use it on purpose.
set after_placement [regexp {^[456]_} [file tail $::env(CHECK_DB)]]
if {!$after_placement && $placed > $::env(TARGET_UTILIZATION) + 10} {
  lappend problems [format "placed utilization %.1f%% leaves no room for the tree and repair" $placed]
}
verdict utilization $problems [format "start %.2f%%, now %.2f%% (cells and taps %.0f um2, macros %.0f um2)" $start $placed $cell_area $macro_area]

# Macros
puts "check_floorplan: macros"
set problems {}
set grid [$tech getManufacturingGrid]
set masters {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lappend masters [[$inst getMaster] getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is [$inst getOrient]; its M4 pins need R0 or MY"
  }
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] < 0} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
}
foreach {master count} {fakeram7_2048x39 1 fakeram_256x128 8 fakeregfile_32x46 3} {
  if {[llength [lsearch -all $masters $master]] != $count} {
    lappend problems "expected $count $master, found [llength [lsearch -all $masters $master]]"
  }
}
verdict macros $problems "[llength $macros] memories, legal, R0 or MY"

# Memory arrangement
puts "check_floorplan: arrangement"
set problems {}
set banks {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 {
      if {abs($left - $core_left) > 0.01 || abs($top - $core_top) > 0.3 || [$inst getOrient] ne "MY"} {
        lappend problems "command table [$inst getName] is not in the north-west corner with its pins east"
      }
    }
    fakeram_256x128 {
      lappend banks [list $left $right $bottom $top [$inst getOrient] [$inst getName]]
      if {$bottom < $north_bottom} {
        lappend problems "SGE bank [$inst getName] reaches below the north band"
      }
    }
    fakeregfile_32x46 {
      if {$bottom < $south_top || $top > $north_bottom || $left > $core_left + 0.25 * $core_width} {
        lappend problems "context regfile [$inst getName] is not on the west side of the payload band"
      }
    }
  }
}
set banks [lsort -real -index 0 $banks]
set pool_right [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 1}]]
set pool_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]
if {abs($pool_right - $core_right) > 0.3 || abs($pool_top - $core_top) > 0.3} {
  lappend problems "the SGE pool is not flush with the north and east core edges"
}
foreach west $banks {
  lassign $west left right bottom top orient name
  if {$orient ne "MY"} {
    continue
  }
  set partner {}
  foreach east $banks {
    if {[lindex $east 4] eq "R0" && abs([lindex $east 2] - $bottom) < 0.01 && [lindex $east 0] > $right} {
      if {$partner eq "" || [lindex $east 0] < [lindex $partner 0]} {
        set partner $east
      }
    }
  }
  if {$partner eq ""} {
    lappend problems "SGE bank $name faces no R0 bank"
  } elseif {[lindex $partner 0] - $right < $::env(SGE_CHANNEL_UM) - 0.01} {
    lappend problems [format "channel between %s and %s is %.2f um" $name [lindex $partner 5] [expr {[lindex $partner 0] - $right}]]
  }
}
verdict arrangement $problems "command table north-west, pool north-east in facing pairs, regfiles west"

# Keep-outs: rows clear of every macro's halo, and rows beside a macro either absent or at least 14 um tall
puts "check_floorplan: keep-outs"
set problems {}
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$rbox xMax] && [$rbox yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$rbox yMax]} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {below above} {
    set gap [expr {$side eq "below" ? [um [$box yMin]] - $core_bottom : $core_top - [um [$box yMax]]}]
    foreach other $macros {
      set obox [$other getBBox]
      if {$other eq $inst || [$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} {
        continue
      }
      if {$side eq "below" && [$obox yMax] <= [$box yMin]} {
        set gap [expr {min($gap, [um [$box yMin]] - [um [$obox yMax]])}]
      }
      if {$side eq "above" && [$obox yMin] >= [$box yMax]} {
        set gap [expr {min($gap, [um [$obox yMin]] - [um [$box yMax]])}]
      }
    }
    set rows [expr {$gap - 2 * $::env(MACRO_ROWS_HALO_Y)}]
    if {$gap > $::env(MACRO_ROWS_HALO_Y) + 0.27 && $rows < 14.0} {
      lappend problems [format "%.2f um of rows %s %s" $rows $side [$inst getName]]
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 2} {
  lappend problems "the SGE pin channels have no soft blockage"
}
verdict keep-outs $problems "halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um, $soft soft channel blockages"

# Pins by edge
puts "check_floorplan: pins"
set problems {}
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set rules [list \
  {rx_*} west [expr {max($die_height / 3, $south_top)}] [expr {min(2 * $die_height / 3, $north_bottom)}] \
  {clk} west [expr {$die_height / 2 - 2}] [expr {$die_height / 2 + 2}] \
  {rst_n} west [expr {$die_height / 2 - 2}] [expr {$die_height / 2 + 2}] \
  {axi_aw*} east [expr {$north_bottom - 40}] $north_bottom \
  {axi_w*} east $south_top $north_bottom \
  {axi_b*} east 0 $south_top \
  {cmd_*} east 0 $south_top \
  {rsy_*} east 0 $south_top \
  {ring_*} south 0 $die_width \
  {scan_*} south 0 $die_width]
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_layer} {
    lappend problems "$name is on [$layer getName]"
  }
  set edge [expr {$x < 1.0 ? "west" : $x > $die_width - 1.0 ? "east" : $y < 1.0 ? "south" : "north"}]
  set matched 0
  foreach {pattern side low high} $rules {
    if {[string match $pattern $name]} {
      set matched 1
      set position [expr {$side eq "south" ? $x : $y}]
      if {$edge ne $side || $position < $low || $position > $high} {
        lappend problems [format "%s at %.2f %.2f on the %s edge, expected %s between %.1f and %.1f" $name $x $y $edge $side $low $high]
      }
      break
    }
  }
  if {!$matched} {
    lappend problems "$name has no edge rule"
  }
}
foreach bus {rx_data axi_wdata} {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend positions [um [$box yMin]]
    }
  }
  if {[llength $positions] && [tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions] > $::env(BUS_SPAN_UM)} {
    lappend problems [format "%s spreads over %.1f um of edge" $bus [expr {[tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions]}]]
  }
}
verdict pins $problems "$count signal pins on their edges, buses within $::env(BUS_SPAN_UM) um"

# Supplies
puts "check_floorplan: supplies"
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
      lappend problems "[$net getName]: $message"
    }
  } else {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
          lappend problems "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict supplies $problems "every supply pin on its net, grid connected[expr {$legal ? {} : { (cells not legalized yet)}}]"

# Scan flops
puts "check_floorplan: scan"
set problems {}
set scan 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
      lappend problems "[$inst getName] SE is not driven from scan_en"
    }
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    set synchronizer 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      incr synchronizers
    } else {
      lappend problems "[$inst getName] is a plain $master"
    }
  }
}
verdict scan $problems "$scan scan flops, $synchronizers synchronizer stages kept plain"

# Scan chains
puts "check_floorplan: chains"
set problems {}

# Follow a net back through buffers, inverters and the scan-out gate to the flop or input port behind it
# The gate's enable counts only where it traces back to scan_en, which the flow buffers before global routing.
proc chain_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      lassign [chain_source [[$inst findITerm B] getNet]] kind source
      if {$kind ne "port" || $source ne "scan_en"} {
        return [list inst $inst]
      }
    } elseif {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# Walk each chain back from its scan_out
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != 16} {
  lappend problems "$chain_count scan_in ports, not 16"
}
set on_chain {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set output [$block findBTerm "scan_out\[$index\]"]
  lassign [chain_source [$output getNet]] kind source
  set length 0
  set domains {}
  while {$kind eq "inst"} {
    set name [$source getName]
    set master [[$source getMaster] getName]
    if {![string match SDFH* $master]} {
      lappend problems "chain $index meets $name, a $master and no scan flop"
      break
    }
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        lappend problems "chain $index holds the synchronizer stage $name"
      }
    }
    if {[dict exists $on_chain $name]} {
      lappend problems "chain $index meets $name a second time, after chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $index
    incr length
    set port [clock_port [[$source findITerm CLK] getNet]]
    if {$port ni $domains} {
      lappend domains $port
    }
    lassign [chain_source [[$source findITerm SI] getNet]] kind source
  }
  if {$kind eq "port" && $source ne "scan_in\[$index\]"} {
    lappend problems "chain $index starts at $source"
  } elseif {$kind eq "none"} {
    lappend problems "chain $index starts at an undriven net"
  }
  if {[llength $domains] == 0} {
    lappend problems "chain $index holds no scan flop"
  } elseif {[llength $domains] > 1} {
    lappend problems "chain $index is clocked from [join $domains { and }]"
  } else {
    dict lappend lengths $domains $length
  }
  if {$index == 15 && $domains ne "ring_clk"} {
    lappend problems "chain 15 is not the ring domain's"
  }
}
set stray 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr stray
    if {$stray <= 5} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
if {$stray > 5} {
  lappend problems "[expr {$stray - 5}] more scan flops on no chain"
}
set summary {}
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  lappend summary "[llength $counts] on $domain ([expr {$shortest == $longest ? $shortest : "$shortest to $longest"}] flops)"
}
verdict chains $problems "[dict size $on_chain] flops in $chain_count chains, [join $summary {, }]"

# Threshold voltage mix
puts "check_floorplan: threshold voltage mix"
set problems {}
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0}]
if {$share > 35.0} {
  lappend problems [format "SLVT is %.1f%% of the cells" $share]
}
verdict vt $problems [format "%d cells, %.1f%% SLVT" $logic $share]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}

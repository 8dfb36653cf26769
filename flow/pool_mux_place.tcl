# Hold the SGE pool's bank muxes between their bank and their loads
#
# Each first gate after a bank's read data (the bank mux of the walker's entry word, its fit copies and the link
# muxes) belongs on the way from the bank pin to the logic that it feeds. Timing-driven global placement lets the
# one-hot bank selects, which fan out to about 126 muxes each, pull some muxes far off that way: in run 34 the mux of
# bank 2's rd_out[58] stood at y = 137 um, 294 um south of its bank and 197 um south of its OR4 load, and about
# 290 ps of the worst path were wire buffers on that detour. This script moves every such mux that stands more than
# MUX_SLACK_UM outside the box of its bank pins and its loads to the nearest point of that box, out of the macro
# area, removes the buffers of the paths it changed, and legalizes. The repair that follows buffers them again.

set mux_slack_um 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pool_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^BUFx} [$master getName]]
}

# The first non-buffer loads reached from an output pin, with the buffers passed on the way
proc pool_loads {iterm loads_var buffers_var} {
  upvar $loads_var loads $buffers_var buffers
  set net [$iterm getNet]
  if {$net eq "NULL"} { return }
  foreach sink [$net getITerms] {
    if {$sink eq $iterm || ![$sink isInputSignal]} { continue }
    set inst [$sink getInst]
    if {[pool_is_buffer $inst]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { pool_loads $out loads buffers }
      }
    } else {
      lappend loads $sink
    }
  }
}

# The pool's macros and the area that they and their halos cover
set banks {}
set pool_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_placement.u_walker.u_pool.*" [$inst getName]]} {
    lappend banks $inst
    set box [$inst getBBox]
    set halo [expr {round(2.0 * $dbu)}]
    set edges [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {$pool_box eq ""} {
      set pool_box $edges
    } else {
      lassign $pool_box x0 y0 x1 y1
      lassign $edges e0 f0 e1 f1
      set pool_box [list [expr {min($x0, $e0)}] [expr {min($y0, $f0)}] [expr {max($x1, $e1)}] [expr {max($y1, $f1)}]]
    }
  }
}
if {[llength $banks] != 8} {
  error "pool_mux_place: found [llength $banks] SGE pool banks, not 8"
}
lassign $pool_box pool_x0 pool_y0 pool_x1 pool_y1

# Every mux fed by a bank, with the bank pins that feed it
set muxes {}
set mux_inputs [dict create]
set mux_buffers_in [dict create]
set removed [dict create]
foreach bank $banks {
  foreach pin [$bank getITerms] {
    if {![$pin isOutputSignal]} { continue }
    set loads {}
    set buffers {}
    pool_loads $pin loads buffers
    foreach load $loads {
      set mux [$load getInst]
      if {![dict exists $mux_inputs [$mux getName]]} { lappend muxes $mux }
      dict lappend mux_inputs [$mux getName] $pin
      dict lappend mux_buffers_in [$mux getName] {*}$buffers
    }
  }
}

set moved 0
set far 0.0
set to_remove {}
foreach mux $muxes {
  set xs {}
  set ys {}
  foreach pin [dict get $mux_inputs [$mux getName]] {
    lassign [$pin getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set loads {}
  set buffers_out {}
  foreach out [$mux getITerms] {
    if {[$out isOutputSignal]} { pool_loads $out loads buffers_out }
  }
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set box_x0 [tcl::mathfunc::min {*}$xs]
  set box_x1 [tcl::mathfunc::max {*}$xs]
  set box_y0 [tcl::mathfunc::min {*}$ys]
  set box_y1 [tcl::mathfunc::max {*}$ys]
  lassign [$mux getLocation] x y
  set new_x [expr {min(max($x, $box_x0), $box_x1)}]
  set new_y [expr {min(max($y, $box_y0), $box_y1)}]
  set off [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$off <= $mux_slack_um} { continue }
  # Out of the pool's macro area, on the side of the loads
  if {$new_x > $pool_x0 && $new_x < $pool_x1 && $new_y > $pool_y0 && $new_y < $pool_y1} {
    set new_y [expr {$box_y0 < $pool_y0 ? $pool_y0 - [[$mux getMaster] getHeight] : $pool_y1}]
  }
  $mux setLocation [expr {int($new_x)}] [expr {int($new_y)}]
  $mux setPlacementStatus PLACED
  incr moved
  set far [expr {$far + $off}]
  set buffers_in {}
  if {[dict exists $mux_buffers_in [$mux getName]]} { set buffers_in [dict get $mux_buffers_in [$mux getName]] }
  foreach buffer [concat $buffers_in $buffers_out] {
    dict set removed [$buffer getName] $buffer
  }
}
puts [format "pool_mux_place: %d of %d bank muxes moved, %.0f um in all; %d buffers on their paths removed" \
  $moved [llength $muxes] $far [dict size $removed]]
if {[dict size $removed] > 0} {
  remove_buffers {*}[dict keys $removed]
}
if {$moved > 0} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}

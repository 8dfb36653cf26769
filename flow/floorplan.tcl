# Outline from the synthesized netlist

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set margin 1.08

# Sum cell and macro area
# Count each flop at its scan twin's area, because scan.tcl swaps them before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core at the target utilization and aspect ratio
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(TARGET_ASPECT_RATIO))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Keep the core that the RTL freeze fixed
# Later RTL changes must not move the outline, its macros or the feed points that joined the limits at the freeze.
if {[info exists ::env(FROZEN_CORE_UM)]} {
  lassign $::env(FROZEN_CORE_UM) core_width core_height
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Record the derivation
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "scan_flops $flops"
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Sparse M7 over the payload band

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] + [ord::microns_to_dbu $::env(SOUTH_BAND_UM)]}]
set band_top [expr {[$core yMax] - [ord::microns_to_dbu $::env(NORTH_BAND_UM)]}]
set removed_straps 0
set removed_vias 0

# Keep the straps over the context register files
# Each register file draws its 2 mW from a 6 um wide macro in the band. With the pair over them cut, the nearest M7
# strap of each net stood 10 um away along M6, and the files dropped 3.0% in run 11, the worst of the block.
set ::register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend ::register_files [$inst getBBox]
  }
}
proc over_register_file {strap} {
  foreach box $::register_files {
    if {[$strap xMax] > [$box xMin] && [$strap xMin] < [$box xMax]} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]

  # Pick every second M7 strap of the net, counted from the west
  # The band keeps the others, which stand 21.6 um apart.
  set straps {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      lappend straps [list [$box xMin] $box]
    }
  }
  set cut {}
  set index 0
  foreach entry [lsort -integer -index 0 $straps] {
    if {$index % 2 && ![over_register_file [lindex $entry 1]]} {
      set strap [lindex $entry 1]
      dict set cut $strap [list $band_bottom $band_top]
    }
    incr index
  }

  # Remove the V6 and V7 vias on those straps inside the band
  # A via that crosses the band's edge stays, and the strap's remaining end is stretched over it.
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
    if {[[$via getBottomLayer] getName] ni {M6 M7}} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {strap ends} $cut {
      if {$x < [$strap xMin] || $x > [$strap xMax]} {
        continue
      }
      lassign $ends south_end north_end
      if {$y > $band_bottom && $y < $band_top} {
        odb::dbSBox_destroy $box
        incr removed_vias
      } elseif {$y <= $band_bottom} {
        dict set cut $strap [list [expr {max($south_end, [$box yMax])}] $north_end]
      } else {
        dict set cut $strap [list $south_end [expr {min($north_end, [$box yMin])}]]
      }
      break
    }
  }

  # Split each of those straps at the band
  dict for {strap ends} $cut {
    lassign $ends south_end north_end
    set layer [$strap getTechLayer]
    odb::dbSBox_create $swire $layer [$strap xMin] [$strap yMin] [$strap xMax] $south_end STRIPE
    odb::dbSBox_create $swire $layer [$strap xMin] $north_end [$strap xMax] [$strap yMax] STRIPE
    odb::dbSBox_destroy $strap
    incr removed_straps
  }
}
puts [format "pdn_payload: %d M7 straps cut between y %.1f and %.1f um, %d vias removed" $removed_straps \
  [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top] $removed_vias]

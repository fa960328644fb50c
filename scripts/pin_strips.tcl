# ==============================================================================
# pin_strips.tcl    standard-cell density along each macro's pin edge
# ==============================================================================

# Run as: STRIP_DB=build/odell_dsq/STAGE.odb openroad -no_init -exit scripts/pin_strips.tcl
# For each macro, prints the share of a 3-um and a 7-um strip along the long
# edge that holds its signal pins that standard cells cover, and, for the
# fullest 3-um strip, the cell area by master. A report, not a check: it
# stops only when it cannot measure (no database, no macro, a macro with
# signal pins on both long edges or on none).

if {![info exists ::env(STRIP_DB)] || ![file exists $::env(STRIP_DB)]} {
  error "pin_strips: STRIP_DB names no database"
}
read_db $::env(STRIP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The strip beside a macro's pin edge, as {x0 y0 x1 y1} in DBU.
proc pin_strip {inst width} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] xMax] <= $centre} {
      incr left
    } else {
      incr right
    }
  }
  if {$left > 0 && $right > 0 || $left + $right == 0} {
    error "pin_strips: macro [$inst getName] has signal pins on both long edges or none"
  }
  if {$left > 0} {
    return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
}

# Standard-cell area inside a window, in um2, with the area by master in
# the array named by masters_var.
proc cell_area {block window masters_var} {
  upvar 1 $masters_var masters
  lassign $window x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    set a [expr {double($dx) * $dy / $dbu / $dbu}]
    set area [expr {$area + $a}]
    set name [[$inst getMaster] getName]
    if {![info exists masters($name)]} {
      set masters($name) 0.0
    }
    set masters($name) [expr {$masters($name) + $a}]
  }
  return $area
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "pin_strips: the database holds no macro"
}

puts [format "%-48s %8s %8s" macro "3 um" "7 um"]
set worst ""
set worst_density -1.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set row [format "%-48s" [$inst getName]]
  foreach width {3 7} {
    set window [pin_strip $inst [expr {$width * $dbu}]]
    lassign $window x0 y0 x1 y1
    array unset masters
    set area [cell_area $block $window masters]
    set density [expr {$area / (double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu)}]
    append row [format " %8.2f" $density]
    if {$width == 3 && $density > $worst_density} {
      set worst_density $density
      set worst $inst
    }
  }
  puts $row
}

puts ""
puts "fullest 3-um strip: [$worst getName], cell area by master (um2)"
array unset masters
cell_area $block [pin_strip $worst [expr {3 * $dbu}]] masters
foreach name [lsort [array names masters]] {
  puts [format "  %-28s %7.2f" $name $masters($name)]
}

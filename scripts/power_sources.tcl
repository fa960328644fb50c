# ==============================================================================
# power_sources.tcl    IR-drop feed points at the die's M8 crossings
# ==============================================================================

# Usage: SOURCES_DB=FILE.odb SOURCES_TOML=FILE.toml openroad -exit scripts/power_sources.tcl
# The die feeds the block's vertical M7 straps from its own horizontal M8
# straps, 20 um apart for each net, VDD and VSS alternating every 10 um. Each
# crossing of an M8 strap with an M7 strap of its own net is a feed point.

read_db $::env(SOURCES_DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

set pitch 20.0
set first {VDD 5.0 VSS 15.0}

set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power_sources: no net $net_name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] <= [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / $dbu}]
      set top    [expr {[$box yMax] / $dbu}]
      for {set y [dict get $first $net_name]} {$y < [$die yMax] / $dbu} {set y [expr {$y + $pitch}]} {
        if {$y >= $bottom + 0.5 && $y <= $top - 0.5} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: $net_name has no M7 strap under an M8 strap"
  }
  puts "power_sources: $net_name [llength $points] feed points"
  lappend lines "sources.$net_name = \["
  foreach point [lsort -unique $points] {
    lappend lines "  $point,"
  }
  lappend lines "\]"
}

set handle [open $::env(SOURCES_TOML) w]
puts $handle "# =============================================================================="
puts $handle "# [file tail $::env(SOURCES_TOML)]    IR-drop feed points, written by scripts/power_sources.tcl"
puts $handle "# =============================================================================="
puts $handle ""
puts $handle "# Generated from the power grid by 'make sources'. Do not edit by hand."
puts $handle ""
puts $handle "\[power\]"
puts $handle [join $lines "\n"]
close $handle

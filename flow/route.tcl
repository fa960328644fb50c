# ==============================================================================
# route.tcl    detailed routing on M1 to M7
# ==============================================================================

source flow/common.tcl

read_db $out_dir/6_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pins at the die corners
# ------------------------------------------------------------------------------

# A pin whose shape touches the die boundary along its own edge has no path
# for the router (DRT-0255), so it moves one track inward. The step stays
# inside its global-route cell, and the next pin of its layer is at least two
# slots away.
set die [$block getDieArea]
set moved 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set dx 0
      set dy 0
      if {[$box getDY] > [$box getDX]} {
        if {[$box xMin] <= [$die xMin]} { set dx $pitch }
        if {[$box xMax] >= [$die xMax]} { set dx [expr {-$pitch}] }
      } else {
        if {[$box yMin] <= [$die yMin]} { set dy $pitch }
        if {[$box yMax] >= [$die yMax]} { set dy [expr {-$pitch}] }
      }
      if {$dx == 0 && $dy == 0} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 + $dx}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 + $dy}]
      place_pin -pin_name [$term getName] -layer [$layer getName] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] -placed_status
      incr moved
    }
  }
}
puts "route: $moved pins moved off the die corners"

# ------------------------------------------------------------------------------
# Macro pins on the tracks
# ------------------------------------------------------------------------------

# The floorplan places each SRAM by its corner, which leaves the M4 pins of
# some macros between two M4 tracks, and the router then finds no path to
# them (DRT-0255). Each such macro moves up or down by less than half a pitch,
# so that the centre of its first M4 signal pin lies on an M4 track, and the
# cells beside it are legalized again. A sideways move would push the macro
# into the end caps that abut it.
set tech [[ord::get_db] getTech]
proc nearest {value grid} {
  lassign $grid origin count step
  return [expr {$origin + $step * round(double($value - $origin) / $step) - $value}]
}
set m4 [$block findTrackGrid [$tech findLayer M4]]
set shifted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set dy [nearest [expr {([$box yMin] + [$box yMax]) / 2}] [$m4 getGridPatternY 0]]
    if {$dy != 0} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + $dy}]
      $inst setPlacementStatus FIRM
      incr shifted
    }
    break
  }
}
puts "route: $shifted macros moved onto the tracks"
# Taps and end caps beside a moved macro may have to move by a site too.
if {$shifted > 0} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIXED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus FIXED
  }
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $out_dir/reports/6_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted signal nets have no wires"
}

global_connect
write_db $out_dir/6_2_route.odb

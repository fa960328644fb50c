# ==============================================================================
# global_place.tcl    timing-driven global placement
# ==============================================================================

source flow/common.tcl

read_db $out_dir/3_pdn.odb
load_timing_setup
read_sdc constraints/func.sdc
require_clean_setup

# ------------------------------------------------------------------------------
# Cells offered to the placer's repair
# ------------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The array and PHY edges draw their flops, port buffers and latches into
# bands along the pins, and those bands overflowed global routing in run 7,
# so the placer also spreads cells where its routing estimate runs short.
#
# The band between channel 0's read-buffer macro RB3 and the top edge, from
# 10 um left of RB3 to 9 um right of the write-tag macro beside it, draws the
# channel 0 row table and the array bus's capture registers, and the tree
# stage then adds the row table's gated clock trees and hold cells there. In
# runs 10 and 13 that band held nine tenths of the router's last
# violations. A partial blockage holds the placer to 35% there; it is
# removed once placement ends, so that the tree and repair stages may still
# put cells in the band (runs/009_run13_route_band.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_macro [$block findInst {u_ch0.u_rd_path.g_macro\[3\].u_rb.u_macro}]
set tag_macro  [$block findInst {u_ch0.u_wr_path.u_wbt.u_macro}]
if {$read_macro eq "NULL" || $tag_macro eq "NULL"} {
  error "global_place: the channel 0 macros RB3 and WBT are not in the design"
}
set band [odb::dbBlockage_create $block \
  [expr {[[$read_macro getBBox] xMin] - 10 * $dbu}] [[$read_macro getBBox] yMax] \
  [expr {[[$tag_macro getBBox] xMax] + 9 * $dbu}] [[$block getDieArea] yMax]]
$band setMaxDensity 35

# Each macro's signal pins lie on M4 along one of its long edges, and the
# router reaches them from M3 and M5 within a few microns of that edge. In
# run 18 the 3-um strip along RB3's pin edge was 53% full after global
# placement and 78% at global route (other macros' strips 29% to 57%): the
# channel 0 row table, pushed below the band, put 20 um2 of its registers
# there, and the tree stage added 17 um2 of its gated clock buffers beside
# them, so that 121 of the router's 129 markers after its fifth iteration
# lay along that edge (runs/013_run19_pin_strips.rst). A partial blockage
# over a 4-um strip along every macro's pin edge holds the placer to 35%
# there, which keeps registers, and the clock buffers that follow them, off
# the pin fields; like the band, it goes once placement ends.
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= $centre} {
      incr left
    } else {
      incr right
    }
  }
  if {$left > 0 && $right > 0 || $left + $right == 0} {
    error "global_place: macro [$inst getName] has pins on both long edges or none"
  }
  if {$left > 0} {
    set x0 [expr {[$box xMin] - 4 * $dbu}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + 4 * $dbu}]
  }
  set strip [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $strip setMaxDensity 35
  lappend strips $strip
}
puts "global_place: [llength $strips] pin-edge strips held to 35%"

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $band
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

# No cell may have its centre in the notch. The placer pulls a port buffer
# onto its pin, and the pins of the notch edges draw a few inside, so each
# such cell moves across the nearer notch edge. Overlaps at the edge are
# left to the legalizer, since the notch has no rows.
set notch [expr {[[$block getDieArea] xMax] / 2}]
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $notch || $y >= $notch} {
    continue
  }
  if {$notch - $x < $notch - $y} {
    $inst setLocation $notch [$box yMin]
  } else {
    $inst setLocation [$box xMin] $notch
  }
  puts "global_place: [$inst getName] moved out of the notch"
  incr moved
}
if {$moved > 16} {
  error "$moved instances lay in the notch"
}

write_db $out_dir/4_1_global_place.odb

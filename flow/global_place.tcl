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
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $band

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

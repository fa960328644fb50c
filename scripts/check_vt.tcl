# ==============================================================================
# check_vt.tcl    SLVT share of the standard cells
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_db $::env(CHECK_DB)

# Taps, end caps and fill are physical cells with no threshold to choose.
set limit 32.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL check_vt: no standard cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s check_vt: SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $verdict $slvt $cells $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# ==============================================================================
# repair.tcl    setup or hold repair at chosen corners
# ==============================================================================

# REPAIR_CORNERS names the corners loaded together. Hold is repaired one corner
# a session, because with both loaded the divided clocks take the slow
# corner's latency up to the divider at the fast corner too, and the repair
# then buffers misses that do not exist.
set corners $::env(REPAIR_CORNERS)
source flow/common.tcl

read_db $out_dir/$::env(REPAIR_IN).odb
load_timing_setup
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
switch $::env(REPAIR_CHECK) {
  setup {
    repair_design
    repair_timing -setup -repair_tns 100
  }
  hold {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 30
  }
}

detailed_placement
check_placement -verbose

write_db $out_dir/$::env(REPAIR_OUT).odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $out_dir/reports/$::env(REPAIR_OUT)_timing.rpt
set handle [open $report w]
puts $handle "Timing after $::env(REPAIR_CHECK) repair at $corners, placement parasitics"
close $handle
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
foreach clock {ck dclk aclk rosc} {
  report_checks -path_delay max -path_group $clock -group_path_count 2 -digits 1 >> $report
  report_checks -path_delay min -path_group $clock -group_path_count 2 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set handle [open $report a]
puts $handle [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $handle

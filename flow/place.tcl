# ==============================================================================
# place.tcl    repair, detailed placement and placed timing
# ==============================================================================

source flow/common.tcl

read_db $out_dir/4_2_scan.odb
load_timing_setup
read_sdc constraints/func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/4_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Clocks are ideal at this stage, with the SDC's uncertainty and derates.
estimate_parasitics -placement
set report $out_dir/reports/4_place_timing.rpt
set handle [open $report w]
puts $handle "Placed timing at SS, ideal clocks, SDC uncertainty and derates"
close $handle
report_worst_slack -max >> $report
report_tns >> $report
foreach clock {ck dclk aclk rosc} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 \
    -fields {fanout slew capacitance} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# SLVT share of all cells, whose limit is 32%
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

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
# REPAIR_SDC names the mode's constraints, the functional ones unless set.
set sdc constraints/func.sdc
if {[info exists ::env(REPAIR_SDC)] && $::env(REPAIR_SDC) ne ""} {
  set sdc $::env(REPAIR_SDC)
}
read_sdc $sdc
if {[file tail $sdc] eq "shift.sdc"} {
  hold_scan_enable_at_flops
}
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
if {[file tail $sdc] eq "shift.sdc"} {
  shift_port_budgets
}
switch $::env(REPAIR_CHECK) {
  setup {
    if {[file tail $sdc] ne "func.sdc"} {
      error "electrical and setup repair run with the functional constraints only"
    }
    repair_design_test_nets
    repair_timing -setup -repair_tns 100
  }
  hold {
    # The kit's hold buffers (HBnxp67) give about three buffers' delay in one
    # cell. With them, run 10's trees took 4,195 hold cells in place of 9,467,
    # and setup at global route at SS improved from -43.8 to -24.4 ps.
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 30
  }
}

detailed_placement
check_placement -verbose

global_connect
write_db $out_dir/$::env(REPAIR_OUT).odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_report $out_dir/reports/$::env(REPAIR_OUT)_timing.rpt \
  "Timing after $::env(REPAIR_CHECK) repair at $corners with [file tail $sdc], placement parasitics"

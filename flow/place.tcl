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

global_connect
write_db $out_dir/4_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Clocks are ideal at this stage, with the SDC's uncertainty and derates.
estimate_parasitics -placement
write_timing_report $out_dir/reports/4_place_timing.rpt \
  "Placed timing at SS, ideal clocks, SDC uncertainty and derates"

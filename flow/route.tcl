# ==============================================================================
# route.tcl    detailed routing on M1 to M7
# ==============================================================================

source flow/common.tcl

read_db $out_dir/6_1_grt.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $out_dir/reports/6_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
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

write_db $out_dir/6_2_route.odb

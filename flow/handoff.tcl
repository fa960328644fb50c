# ==============================================================================
# handoff.tcl    abstract, timing model and views for integration
# ==============================================================================

# One corner a session, because a timing model written with several corners
# loaded takes the slow corner's clock-to-output at the fast one too.
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(OUT_DIR)
set top      $::env(TOP)
set corner   $::env(HANDOFF_CORNER)
set handoff  $out_dir/handoff

file mkdir $handoff

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

switch $corner {
  slow { set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] }
  fast { set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_2*.lib*] }
  default { error "HANDOFF_CORNER must be slow or fast" }
}
source $platform/liberty_suppressions.tcl
foreach lib [lsort $libs] {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model is written from a copy of the SDC without set_driving_cell, since
# the timing model would count the input driver into every arc and the top
# drives the ports itself.
set model_sdc $handoff/func_model.sdc
set source [open constraints/func.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
file copy -force $out_dir/6_final.spef $handoff/${top}_$corner.spef

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef $handoff/$top.lef
  file copy -force $out_dir/6_final.v $handoff/$top.v
  file copy -force $out_dir/6_final.gds $handoff/$top.gds
  write_sdc $handoff/${top}_func.sdc
  file copy -force constraints/shift.sdc $handoff/${top}_shift.sdc
}

# ==============================================================================
# eco_clock.tcl    clock pin slew at TT on the routed block
# ==============================================================================

# The specification limits the slew at every clock pin to 60 ps at TT, a
# corner that no other stage loads: the TT/SS ratio of clock pin slew on run
# 14's block ran from 0.66 (cell-bound) to 0.97 (wire-bound), so no SS limit
# stands in for it. This session reads the TT views alone, on the routed
# block and its SPEF, and lists every clock net with a sink over
# ECO_CLOCK_SLEW (ps) with the change that the first ECO round makes to its
# driver: a larger buffer or clock gate, or a second copy of a driver that is
# already the largest, which takes the far half of the sinks.

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $out_dir/$::env(ECO_IN).odb
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/$::env(ECO_SPEF).spef

set limit $::env(ECO_CLOCK_SLEW)
set block [ord::get_db_block]

# Drive ladders of the cells that drive clock pins. Slew is reckoned as a
# fixed 15 ps plus a part inverse to drive, and a driver moves up to the
# smallest size that brings its worst sink to 40 ps; one already at the top
# of its ladder is copied instead.
set ladders {
  BUF {BUFx2 2 BUFx3 3 BUFx4 4 BUFx5 5 BUFx6f 6 BUFx8 8 BUFx10 10 BUFx12f 12}
  ICG {ICGx1 1 ICGx2 2 ICGx3 3 ICGx4 4 ICGx5 5}
}

proc new_master {master worst} {
  if {![regexp {^(BUF|ICG)(x[0-9a-z]+)_(ASAP7_75t_S?L)$} $master -> kind size flavour]} {
    return none
  }
  set ladder [dict get $::ladders $kind]
  if {![dict exists $ladder $kind$size]} {
    return none
  }
  set drive [dict get $ladder $kind$size]
  set need [expr {$drive * ($worst - 15.0) / (40.0 - 15.0)}]
  foreach {name strength} $ladder {
    if {$strength > $drive && $strength >= $need} {
      return ${name}_$flavour
    }
  }
  set top [lindex $ladder end-1]
  if {"$kind$size" ne $top} {
    return ${top}_$flavour
  }
  return split
}

# The limit binds at the registers' clock pins, as sign-off measures it (the
# SRAMs' clock pins aside: 13,507 of run 14's 13,525 clock pins). A
# slow edge on a branch above them matters only through the leaf driver's
# input, which the first measurement of run 14 found under 40 ps at each of
# the worst leaves.
set worst_by_driver {}
set sinks_by_driver {}
set checked 0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock pin [get_full_name $pin] has no driver"
  }
  set name [[$driver getInst] getName]
  dict lappend sinks_by_driver $name [get_full_name $pin]
  if {![dict exists $worst_by_driver $name] || $slew > [dict get $worst_by_driver $name]} {
    dict set worst_by_driver $name $slew
  }
}

set report [open $out_dir/reports/eco_clock_slew.tsv w]
puts $report "# eco_clock.tcl: clock nets with a sink over $limit ps at TT, and the change to each driver"
puts $report "driver\tmaster\tchange\tworst_ps\tsinks_over"
set over 0
dict for {name worst} $worst_by_driver {
  set master [[[$block findInst $name] getMaster] getName]
  set sinks [llength [dict get $sinks_by_driver $name]]
  incr over $sinks
  puts $report [format "%s\t%s\t%s\t%.1f\t%d" $name $master [new_master $master $worst] $worst $sinks]
}
close $report
puts [format "eco_clock: %d of %d clock pins over %.0f ps at TT, on %d nets" \
  $over $checked $limit [dict size $worst_by_driver]]

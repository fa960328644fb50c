# ==============================================================================
# common.tcl    kit views and checks shared by the OpenROAD stages
# ==============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set out_dir   $::env(OUT_DIR)
set top       $::env(TOP)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# LVT is the main flavour, and SLVT is offered to repair only.
source $platform/liberty_suppressions.tcl
if {![info exists ::skip_views]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
}
# From clock tree synthesis on, a stage sets ::corners to slow, fast or both.
# The SRAM has one typical view, which serves both.
if {[info exists ::corners]} {
  define_corners {*}$::corners
  foreach corner $::corners {
    switch $corner {
      slow { set libs [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_*.lib] }
      fast { set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_2*.lib*] }
    }
    foreach lib [lsort $libs] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
  }
} else {
  foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_*.lib]] {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
}

# ------------------------------------------------------------------------------
# Queries that must match
# ------------------------------------------------------------------------------

# A constraint that names nothing stops the flow, because OpenSTA only warns.
# Each pattern of a list must match on its own.
proc strict_query {command args} {
  set found [uplevel 1 [list ::flow_loose_$command {*}$args]]
  if {[lsearch -exact $args -quiet] >= 0 || [lsearch -exact $args -of_objects] >= 0} {
    return $found
  }
  set patterns [lindex $args end]
  set options [lrange $args 0 end-1]
  if {[llength $args] == 0 || [lindex $options end] eq "-filter"} {
    return $found
  }
  foreach pattern $patterns {
    if {[llength [uplevel 1 [list ::flow_loose_$command {*}$options -quiet $pattern]]] == 0} {
      error "$command $pattern matches nothing"
    }
  }
  return $found
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::flow_loose_$command] eq ""} {
    rename ::$command ::flow_loose_$command
    proc ::$command {args} "strict_query $command {*}\$args"
  }
}

# ------------------------------------------------------------------------------
# Parasitics and layers
# ------------------------------------------------------------------------------

proc load_timing_setup {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# ------------------------------------------------------------------------------
# Timing checks
# ------------------------------------------------------------------------------

# An unclocked register, a loop, a generated clock without a path from its
# master or an unconstrained endpoint stops the flow. Scan inputs that are
# still open, and the forwarded clock ports, are no endpoints of a path.
proc require_clean_setup {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set text [sta::redirect_string_end]
  set faults 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $section]} {
      if {[regexp {/SI$} $name] && [[sta::sta_to_db_pin [get_pins $name]] getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^ch[01]_[ad]clk_out$} $name]} {
        continue
      }
    }
    puts "check_setup: $section $name"
    incr faults
  }
  if {$faults > 0} {
    error "check_setup found $faults faults"
  }
  puts "check_setup: clean"
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

proc write_timing_report {report title} {
  set handle [open $report w]
  puts $handle $title
  close $handle
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
  foreach clock {ck dclk aclk rosc sclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    report_checks -path_delay max -path_group $clock -group_path_count 3 \
      -fields {fanout slew capacitance} -digits 1 >> $report
    report_checks -path_delay min -path_group $clock -group_path_count 3 -digits 1 >> $report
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
}

# ------------------------------------------------------------------------------
# Shift mode in repair
# ------------------------------------------------------------------------------

# repair_design leaves a net under case analysis alone, and both modes hold
# test_mode and scan_en constant, so their nets (scan_en's ten thousand
# loads, and the 123 loads of ~test_mode that synthesis shares) would keep
# the slew they have: run 14's routed block had 304 pins over 320 ps at SS,
# up to 3.4 ns on the ~test_mode net. Both are lifted for each electrical
# repair and held again at the functional values, the only mode in which
# repair_design runs.
proc repair_design_test_nets {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# The driving cells of every pin over its slew limit at the loaded corner, as
# a dictionary of cell name to dbInst. A port over the limit has no driver in
# the block and is named in the log.
proc slew_violator_drivers {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "$label: slew: $name is no cell pin, left as it is"
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "$label: slew violation at $name on a net without a driver"
    }
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  return $drivers
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so with scan_en at 1 on its port three quarters of the scan flops are
# unclocked in the shift mode and their scan-in hops go unrepaired. The
# enable is held at the scan flops' own SE pins instead, and the gates' pins
# stay free, as sign-off times them.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $enables
  puts "shift mode: scan_en held at [llength $enables] scan flop enables"
}

# The shift SDC sets the port budgets from the mean sclk arrival at the
# registers, and with scan_en held at its port the gated registers drop out
# of that mean. Once the enable is held at the flops and the parasitics are
# in place, the budgets are set again as sign-off sets them. Without this
# the flow's budgets were 28 ps later than sign-off's, and 549 port hold
# misses at FF reached sign-off (run 26).
proc shift_port_budgets {} {
  set outside [at_mean_arrival sclk]
  set data_inputs [get_ports * -filter "direction == input && name != sclk"]
  set_input_delay  {*}$outside -max 4000 $data_inputs
  set_input_delay  {*}$outside -min 0    $data_inputs
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0    [all_outputs]
  puts "shift mode: port budgets set from the mean sclk arrival"
}

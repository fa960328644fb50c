# ==============================================================================
# eco_flavour.tcl    threshold-flavour swaps on the routed block, wires kept
# ==============================================================================

# The last repairs on the routed block change only the threshold flavour of
# cells in place: the kit's LVT and SLVT views of a cell differ in the implant
# layer alone, so a swap keeps every wire and needs no detailed route, which
# on this block costs three whole-die sweeps before it touches a marker.
#
# The stage is a chain of sessions, each with one corner (FLAVOUR_CORNER) and
# one mode (FLAVOUR_SDC) loaded, as every repair session of the flow, and the
# extracted parasitics of the routed block (FLAVOUR_SPEF), which stay valid
# since no net changes. Each session does one step (FLAVOUR_STEP):
#   setup   every LVT cell on a path whose setup slack is under the margin
#           becomes SLVT, pass by pass, until no such path is left or no
#           LVT cell remains on one
#   slew    the LVT driver of every net over the slew limit becomes SLVT,
#           with the test nets' case analysis lifted, as in every
#           electrical repair of the flow
#   hold    a swapped cell through which a hold path has less than the
#           margin goes back to LVT
#   report  no change: the misses at the loaded corner and mode
# The swapped cells are carried from session to session in a list beside the
# database (FLAVOUR_OUT.swapped), so that the hold sessions see every swap of
# the chain, and a cell put back is not swapped again.
set corners $::env(FLAVOUR_CORNER)
source flow/common.tcl

set step  $::env(FLAVOUR_STEP)
set start [clock seconds]
set margin 5e-12

read_db $out_dir/$::env(FLAVOUR_IN).odb
load_timing_setup
set ::clock_tree_built 1
set sdc $::env(FLAVOUR_SDC)
read_sdc $sdc
if {[file tail $sdc] eq "shift.sdc"} {
  hold_scan_enable_at_flops
}
set_propagated_clock [all_clocks]
set spef $out_dir/$::env(FLAVOUR_SPEF).spef
if {![file exists $spef]} {
  error "eco_flavour: $spef is missing"
}
read_spef -corner $corners $spef
if {[file tail $sdc] eq "shift.sdc"} {
  shift_port_budgets
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Swaps so far: cell name, then 'slvt' or 'lvt' for a cell put back.
set swapped {}
set carried $out_dir/$::env(FLAVOUR_IN).swapped
if {[file exists $carried]} {
  set handle [open $carried]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    # Names keep their escaped brackets, so the line is not read as a list.
    if {![regexp {^(\S+) (slvt|lvt)$} $line -> name flavour]} {
      error "eco_flavour: unreadable line in $carried: $line"
    }
    dict set swapped $name $flavour
  }
  close $handle
}

proc misses {label} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  puts [format "eco_flavour: %s at %s with %s: worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
    $label $::corners [file tail $::sdc] [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slews]
}

# The SLVT twin of an LVT standard cell, or "" where there is none.
proc twin {inst flavour} {
  set master [[$inst getMaster] getName]
  if {$flavour eq "slvt"} {
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL other]} {
      return ""
    }
  } elseif {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L other]} {
    return ""
  }
  if {[$::db findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

proc swap {inst flavour} {
  set other [twin $inst $flavour]
  if {$other eq ""} {
    return 0
  }
  replace_cell [$inst getName] $other
  dict set ::swapped [$inst getName] $flavour
  return 1
}

# Cells that may take the SLVT flavour: standard logic cells in place, not a
# cell put back by a hold session, not a clock-tree cell (the tree's arrivals
# are balanced in LVT).
proc may_swap {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$inst getName]
  if {[dict exists $::swapped $name] && [dict get $::swapped $name] eq "lvt"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[twin $inst slvt] ne ""}]
}

misses before

switch $step {
  setup {
    for {set pass 1} {$pass <= 20} {incr pass} {
      set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$margin * 1e12}]]
      if {[llength $ends] == 0} {
        break
      }
      set cells {}
      foreach end $ends {
        foreach pin [[$end path] pins] {
          # A port on the path has no cell.
          set db_pin [sta::sta_to_db_pin $pin]
          if {$db_pin eq "NULL"} {
            continue
          }
          set inst [$db_pin getInst]
          if {[may_swap $inst]} {
            dict set cells [$inst getName] $inst
          }
        }
      }
      if {[dict size $cells] == 0} {
        puts "eco_flavour: setup pass $pass: [llength $ends] paths under the margin hold no LVT cell to swap"
        break
      }
      dict for {name inst} $cells {
        swap $inst slvt
      }
      puts [format "eco_flavour: setup pass %d: %d paths under the margin, %d cells to SLVT, worst setup now %.1f ps" \
        $pass [llength $ends] [dict size $cells] [expr {1e12 * [sta::worst_slack_cmd max]}]]
    }
  }
  slew {
    if {[file tail $sdc] ne "func.sdc"} {
      error "eco_flavour: the slew step runs with the functional constraints, the test nets freed"
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    set drivers [slew_violator_drivers eco_flavour]
    set changed 0
    set left {}
    dict for {name inst} $drivers {
      if {[may_swap $inst] && [swap $inst slvt]} {
        incr changed
      } else {
        lappend left $name
      }
    }
    puts "eco_flavour: slew: [sta::max_slew_violation_count] pins over the limit on [dict size $drivers] drivers, $changed to SLVT, left: $left"
    misses "slew, test nets freed"
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  hold {
    set back 0
    dict for {name flavour} $swapped {
      if {$flavour ne "slvt"} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_flavour: swapped cell $name is not in the database"
      }
      set worst 1.0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $margin} {
        swap $inst lvt
        incr back
      }
    }
    puts "eco_flavour: hold: $back swapped cells with hold paths under the margin back to LVT"
  }
  report {
  }
  default {
    error "eco_flavour: step $step is not setup, slew, hold or report"
  }
}

misses after
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

set slvt 0
set lvt 0
dict for {name flavour} $swapped {
  incr $flavour
}
set handle [open $out_dir/$::env(FLAVOUR_OUT).swapped w]
dict for {name flavour} $swapped {
  puts $handle "$name $flavour"
}
close $handle

set final $out_dir/$::env(FLAVOUR_OUT)
write_db $final.odb
if {$::env(FLAVOUR_OUT) eq "6_final"} {
  write_def $final.def
  write_verilog $final.v
}
puts "eco_flavour: $::env(FLAVOUR_OUT) written after [expr {[clock seconds] - $start}] s: $slvt cells SLVT, $lvt put back to LVT"

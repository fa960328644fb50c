# ==============================================================================
# eco.tcl    timing and clock repair ahead of the detailed route
# ==============================================================================

# The ECO is a chain of sessions on the global-routed block. Each loads one
# corner and one mode (ECO_CORNERS, ECO_SDC) with the parasitics of the
# block's global route (ECO_SPEF), makes the repairs that ECO_STEPS names,
# legalizes the new and resized cells with every other cell held, and routes
# the nets whose pins changed globally again. The block's detailed route
# follows the chain (flow/route.tcl), once: on run 14's and run 21's routed
# blocks a detailed route after a repair swept the whole die at the pace of
# a full route before it touched a marker. The 'route' step below remains
# for a block that is already routed.
#
# Hold is repaired one corner a session, because with both loaded the
# divided clocks take the slow corner's latency up to the divider at the
# fast corner too. A net changed in an earlier session of the chain keeps
# its old parasitics in the SPEF, or none, until the final extraction, which
# sign-off reads.
#
# Setup and hold are repaired to 5 ps: the nets that the chain changes are
# timed on placement estimates until the final extraction, and sign-off's TT
# corner, which no session loads, lay between SS and FF in run 14 (hold -14.7
# ps at TT against -17.2 at FF and -18.8 at SS).
#
# Steps, in the order given:
#   clock       the driver changes that flow/eco_clock.tcl listed for clock
#               pin slew at TT, and the tree builder's delay chains ahead of
#               the forwarded clock gates trimmed to the trees' arrival
#   electrical  slew, capacitance and fanout, the test nets included
#   slew        a second copy of each buffer or inverter whose net is still
#               over the slew limit (an edit outside the repairs: a session
#               of its own, before any repair)
#   setup       setup repair with every move
#   sizing      setup repair by cell size, flavour and pin order only
#   hold        hold repair with the kit's hold buffers; at the fast corner
#               alone, the nets of the guard list (ECO_GUARD) get none
#   guard       no repair: lists the nets whose setup slack at SS in the
#               functional mode is under the guard, for the fast hold
#               sessions after it (a session of its own)
#   route       detailed route of every net without wires, then fillers; it
#               also repairs the markers that the block's route left after
#               its two whole-die sweeps, from its fourth iteration on
# ECO_STEPS = none writes the input as it is.
set corners $::env(ECO_CORNERS)
source flow/common.tcl

read_db $out_dir/$::env(ECO_IN).odb
load_timing_setup
set ::clock_tree_built 1
# ECO_SDC names the mode's constraints, the functional ones unless set.
set sdc constraints/func.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set sdc $::env(ECO_SDC)
}
read_sdc $sdc
if {[file tail $sdc] eq "shift.sdc"} {
  hold_scan_enable_at_flops
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set steps $::env(ECO_STEPS)
set start [clock seconds]

# A routed block's fillers go before the parasitics are set up. Removed
# after that, they leave the estimator with invalid nets, and the repair
# stops (EST-0104, run 25's routed block).
if {$steps ni {none guard route}} {
  remove_fillers
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Nets that an earlier session of the chain changed are estimated from
# placement; every other net takes the routed block's SPEF. A net that the
# repair changes is estimated again from placement.
set spef $out_dir/$::env(ECO_SPEF).spef
set changed_before {}
if {[file exists $out_dir/$::env(ECO_IN).touched]} {
  set handle [open $out_dir/$::env(ECO_IN).touched]
  set changed_before [split [string trim [read $handle]] "\n"]
  close $handle
  set spef $out_dir/$::env(ECO_OUT)_base.spef
  puts [exec python3 scripts/spef_without.py $out_dir/$::env(ECO_SPEF).spef $out_dir/$::env(ECO_IN).touched $spef]
}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

if {[file tail $sdc] eq "shift.sdc"} {
  shift_port_budgets
}
puts "eco: $::env(ECO_OUT): steps $steps at $corners with [file tail $sdc], views and SPEF read in [expr {[clock seconds] - $start}] s"

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "eco: at %s worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $::corners [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slews $caps]
  return [dict create setup $setup hold $hold slews $slews caps $caps]
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# A second copy of a driver beside the first, on the same inputs, takes the
# sinks on the far side of the median along the longer side of their spread.
proc split_net {inst index} {
  set out [[output_iterm $inst] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    # One sink: a copy would only lengthen the wire into its input.
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  lassign [$inst getLocation] dx dy
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low  [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  # The copy takes the half farther from the driver.
  set driver_at [expr {$axis == 1 ? $dx : $dy}]
  set mid [lindex [lindex $high 0] $axis]
  set moved [expr {$driver_at < $mid ? $high : $low}]

  set copy [odb::dbInst_create $::block [$inst getMaster] eco_copy_$::env(ECO_OUT)_$index]
  set net [odb::dbNet_create $::block eco_copy_net_$::env(ECO_OUT)_$index]
  $net setSigType [$out getSigType]
  if {[$out getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$out getNonDefaultRule]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [output_iterm $copy] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return [llength $moved]
}

set copies 0

# Nets still over the slew limit after repair_design, which leaves some on
# extracted parasitics: on run 16's routed block a BUFx24 drove 77 scan
# enable pins over 23 by 26 um at 357 ps at SS, and repair_design found the
# net and changed nothing. Each such net driven by a buffer or inverter gets
# a second copy of its driver.
proc split_slow_nets {} {
  set drivers [slew_violator_drivers eco]
  set split 0
  set left {}
  dict for {name inst} $drivers {
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [split_net $inst [incr ::copies]] > 0} {
      incr split
    } else {
      lappend left $name
    }
  }
  puts "eco: slew: [dict size $drivers] drivers of pins over the limit, $split copied, left as they are: $left"
}

proc fix_clock_slew {} {
  set list $::out_dir/reports/eco_clock_slew.tsv
  set handle [open $list]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![string match "# eco_clock.tcl*" [lindex $lines 0]] || [lindex $lines 1] ne "driver\tmaster\tchange\tworst_ps\tsinks_over"} {
    error "$list is not a list from eco_clock.tcl"
  }
  set sized 0
  set copied 0
  set left {}
  set index 0
  foreach line [lrange $lines 2 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "$list: unparsed line '$line'"
    }
    lassign $fields name master change worst sinks
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "$list names $name ($master), which the database does not hold"
    }
    switch $change {
      none {
        lappend left $name
      }
      split {
        if {[split_net $inst [incr ::copies]] == 0} {
          error "$list asks to copy $name, which drives one sink"
        }
        incr copied
      }
      default {
        replace_cell $name $change
        incr sized
      }
    }
  }
  puts "eco: clock slew: $sized drivers sized up, $copied copied, [llength $left] left as they are: $left"
}

# The tree builder's latency balancer takes each forwarded clock gate, whose
# only load is its port buffer, for a gated branch with no registers below
# it, and hangs a chain of delay buffers ahead of it: 41 BUFx12f stages a
# gate on run 19's block, which put the forwarded clocks about 600 ps after
# their trees' registers at SS (make clock_report at global route). Stages
# of such a chain are taken out, spread evenly along it, until the port's
# driver arrives within half a stage of the mean arrival at the clock's
# registers, less a lead of 20 ps. Only the balancer's own stages
# (delaybuf_*) that drive nothing but the next stage are taken. The lead
# covers what this session cannot see: the merged wires have no extracted
# parasitics until the final extraction, and the clock report counts its
# mean over its own register groups; on run 19's global-routed
# block, trimmed to the mean itself, the clock report put the ports 28 to
# 69 ps after their means at SS, and with the lead -4 to +42 ps (limit 80).
# A chain that runs out leaves its port as it is, for the clock report to
# judge.
source flow/arrival.tcl

proc forward_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc remove_stage {inst} {
  set in  [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

set forward_lead 20.0
proc trim_forward_chains {} {
  if {[file tail $::sdc] ne "func.sdc"} {
    error "the forwarded clocks are trimmed with the functional constraints only"
  }
  unset_case_analysis [get_ports test_mode]
  sta::worst_slack_cmd max
  foreach clock {dclk aclk} {
    set mean($clock) [mean_clock_arrival $clock]
  }
  foreach channel {ch0 ch1} {
    foreach clock {dclk aclk} {
      set port ${channel}_${clock}_out
      set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
      set buffer [sta::sta_to_db_inst [$driver instance]]
      set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "$port: its buffer is not driven by a clock gate"
      }
      set before [clock_arrival_ps $driver]
      set chain [forward_chain $gate]
      set removed 0
      for {set round 0} {$round < 4} {incr round} {
        set excess [expr {[clock_arrival_ps $driver] - $mean($clock) + $::forward_lead}]
        set count [llength $chain]
        if {$count == 0} {
          break
        }
        set first [sta::find_pin [[lindex $chain end] getName]/A]
        set last  [sta::find_pin [[lindex $chain 0] getName]/Y]
        set stage [expr {([clock_arrival_ps $last] - [clock_arrival_ps $first]) / $count}]
        if {$excess <= $stage / 2} {
          break
        }
        set drop [expr {min($count, int(round($excess / $stage)))}]
        set keep [expr {$count - $drop}]
        set kept {}
        for {set i 0} {$i < $keep} {incr i} {
          lappend kept [expr {int(($i + 0.5) * $count / $keep)}]
        }
        set left {}
        for {set i 0} {$i < $count} {incr i} {
          if {[lsearch -exact $kept $i] >= 0} {
            lappend left [lindex $chain $i]
          } else {
            remove_stage [lindex $chain $i]
            incr removed
          }
        }
        set chain $left
        sta::worst_slack_cmd max
      }
      set after [clock_arrival_ps $driver]
      puts [format "eco: forwarded clock %s: %d delay stages taken out, %d left, arrival %.1f to %.1f ps against the %s mean %.1f ps, aim %.0f ps before it" \
        $port $removed [llength $chain] $before $after $clock $mean($clock) $::forward_lead]
    }
  }
  # func.sdc holds test_mode at 0; the clock gates' enables are lifted above.
  set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Pins of every signal net, to find the nets that a step changed.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $state
}

# ------------------------------------------------------------------------------
# Setup guard for hold repair at the fast corner
# ------------------------------------------------------------------------------

# A session that loads the fast corner alone sees only the fast corner's
# setup slack, and the hold repair checks each buffer against that. On run
# 20's routed block the FF session put two hold buffers (77.1 and 113.4 ps at
# SS) on the two nets that an ACLK register's hold path into a read buffer
# macro's write data shares with a crossing latch's setup path, and SS setup
# fell from +5.2 to -104.2 ps. The register's own net, with setup slack to
# spare at SS, was the place for them. So an SS session lists every net whose
# driver has less setup slack at SS in the functional mode than the guard,
# and the fast hold sessions mark those nets dont_touch, which the hold
# repair passes over, while they run. The guard is a hold buffer's delay at
# SS with its slew on the path (up to 113 ps on run 20's block) and some
# room. On run 20's block, before the hold sessions, 9,372 of 55,154 nets lay
# under it, and each of the 546 endpoints within 5 ps of a hold miss at FF in
# the functional mode had a net above it on its worst path but two, which
# were not misses (+4.1 and +0.6 ps).
set hold_guard_ps 150.0

proc write_guard {} {
  if {[file tail $::sdc] ne "func.sdc" || $::corners ne "slow"} {
    error "the guard list is taken at slow with the functional constraints"
  }
  sta::worst_slack_cmd max
  set names {}
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin eq ""} {
      error "guard: the driver of [$net getName] is not in the timing graph"
    }
    incr count
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $::hold_guard_ps} {
      lappend names [$net getName]
    }
  }
  set path $::out_dir/$::env(ECO_OUT).guard
  set handle [open $path w]
  puts $handle "# eco.tcl guard: nets under $::hold_guard_ps ps of setup slack at slow with func.sdc on $::env(ECO_IN)"
  puts $handle [join [lsort $names] "\n"]
  close $handle
  puts "eco: guard: [llength $names] of $count driven nets under $::hold_guard_ps ps of setup slack at slow, listed in [file tail $path]"
}

# The fast hold sessions hold the guard list's nets while they repair, and
# give back only the marks that they set.
proc guard_nets {} {
  if {![info exists ::env(ECO_GUARD)] || $::env(ECO_GUARD) eq ""} {
    error "hold repair at the fast corner alone needs a guard list (ECO_GUARD)"
  }
  set path $::out_dir/$::env(ECO_GUARD)
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![string match "# eco.tcl guard:*" [lindex $lines 0]]} {
    error "$path is not a guard list from eco.tcl"
  }
  set held {}
  foreach name [lrange $lines 1 end] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "$path names $name, which the database does not hold"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: hold: [llength $held] nets of [file tail $path] held from hold buffers for their setup slack at slow"
  return $held
}

if {$steps eq "guard"} {
  misses
  write_guard
  puts "eco: $::env(ECO_OUT) guard written after [expr {[clock seconds] - $start}] s"
  exit
}
if {[lsearch -exact $steps guard] >= 0} {
  error "the guard step runs in a session of its own"
}

# ECO_HOLD_MARGIN, in ps, sets the hold margin of a session on the routed
# block, whose parasitics are the extracted ones.
set hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

set repairs [lsearch -all -inline -not -exact $steps route]
if {$steps ne "none" && [llength $repairs] > 0} {
  set cells_before [cell_state]
  set pins_before  [net_pins]
  # Every cell in place now is held, so that only new and resized cells move.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  foreach step $repairs {
    set found [misses]
    switch $step {
      clock {
        fix_clock_slew
        trim_forward_chains
      }
      electrical {
        if {[file tail $sdc] ne "func.sdc"} {
          error "electrical repair runs with the functional constraints only"
        }
        # A fifth of margin on slew and capacitance: run 30's routed block had
        # scan-in hops at 372 ps of slew at SS and scan enable pins at 324 ps
        # at FF, against 320 ps, that this repair had passed on the global
        # route's parasitics.
        unset_case_analysis [get_ports {test_mode scan_en}]
        repair_design -slew_margin 20 -cap_margin 20
        set_case_analysis 0 [get_ports {test_mode scan_en}]
      }
      slew {
        split_slow_nets
      }
      setup {
        if {[dict get $found setup] < 5e-12} {
          repair_timing -setup -repair_tns 100 -setup_margin 5
        }
      }
      sizing {
        if {[dict get $found setup] < 5e-12} {
          repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
        }
      }
      hold {
        if {[dict get $found hold] < $hold_margin * 1e-12} {
          # Hold is mended with the kit's hold buffers, as in the tree stage.
          set held {}
          if {$corners eq "fast"} {
            set held [guard_nets]
          }
          unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
          repair_timing -hold -hold_margin $hold_margin
          set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
          foreach net $held {
            $net setDoNotTouch 0
          }
        }
      }
      default {
        error "ECO step $step is not clock, electrical, slew, setup, sizing, hold or route"
      }
    }
  }
  misses

  # Cells that are new or changed master are legalized; the rest stay held.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      set name [$inst getName]
      if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        continue
      }
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # A net loses its wires when its pins changed, or when a cell on it is new,
  # resized or moved. A swap between the LVT and SLVT flavours of a cell in
  # place keeps them: the kit's two LEFs differ in the implant layer alone.
  set changed_cells 0
  set flavour_swaps 0
  set new_cells 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name]} {
      set was [dict get $cells_before $name]
      if {$was eq $now} {
        continue
      }
      if {[lrange $was 1 2] eq [lrange $now 1 2] &&
          [regsub {_ASAP7_75t_S?L$} [lindex $was 0] ""] eq [regsub {_ASAP7_75t_S?L$} [lindex $now 0] ""]} {
        incr flavour_swaps
        continue
      }
      incr changed_cells
    } else {
      incr new_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed_cells 0
  dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_cells
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set unwired 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  global_route -end_incremental
  set handle [open $out_dir/$::env(ECO_OUT).touched w]
  puts $handle [join [lsort -unique [concat $changed_before [dict keys $touched]]] "\n"]
  close $handle
  puts "eco: $::env(ECO_OUT): $changed_cells cells resized or moved, $flavour_swaps flavour swaps in place, $new_cells added, $removed_cells removed; $unwired nets lose their wires"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

if {[lsearch -exact $steps route] >= 0} {
  # Pins that the router found without an access point in an earlier route
  # of the same input (listed below, when a route stops on DRT-1231) take
  # the wires off every net of their cells before the first attempt, since a
  # route that stops in its third iteration has cost an hour.
  proc unwire_cells_of {pins} {
    set count 0
    foreach pin_name $pins {
      set iterm [$::block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "eco: $pin_name, named by an earlier route, is not in the database"
      }
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
    }
    return $count
  }
  set blocked_pins $out_dir/$::env(ECO_IN).drt_pins
  if {[file exists $blocked_pins]} {
    set handle [open $blocked_pins]
    set pins [split [string trim [read $handle]] "\n"]
    close $handle
    puts "eco: [unwire_cells_of $pins] nets of [llength $pins] cells that an earlier route named lose their wires"
  }
  set waiting [llength [unrouted_nets]]
  puts "eco: detailed route of $waiting nets without wires"
  set route_start [clock seconds]
  # The router can stop at a pin it finds no access point for, on a net the
  # ECO did not touch, whose old wires block the way. The nets that its
  # message names, directly or by a pin, lose their wires too, and the route
  # runs again, three times at most.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out_dir/reports/$::env(ECO_OUT)_drc.rpt -verbose 1} message]} {
      break
    }
    puts "eco: detailed route attempt $attempt stopped: $message"
    # The error itself carries only its code; the router's log line names
    # the pin (DRT-1231: a pin without an access point, seen on run 16's
    # block at an untouched scan-in pin in the third iteration).
    set words [regsub -all {[^A-Za-z0-9_/\[\]\.\\$]+} $message " "]
    set log $out_dir/logs/$::env(ECO_OUT).log
    if {[string match *DRT-1231* $message] && [file exists $log]} {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
          lappend words $pin_name
          set record [open $blocked_pins a]
          puts $record $pin_name
          close $record
          set iterm [$block findITerm $pin_name]
          if {$iterm ne "NULL"} {
            # The other nets of the pin's cell lose their wires too.
            foreach other [[$iterm getInst] getITerms] {
              if {[$other getNet] ne "NULL"} {
                lappend words [[$other getNet] getName]
              }
            }
          }
        }
      }
      close $handle
    }
    set blocked {}
    foreach word $words {
      set word [string trimright $word .]
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set blocked [$net getName] $net
      }
    }
    if {$attempt >= 3 || [dict size $blocked] == 0} {
      error "eco: detailed route failed after $attempt attempts: $message"
    }
    dict for {name net} $blocked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [dict size $blocked] nets named by the router routed again: [dict keys $blocked]"
  }
  set left [llength [unrouted_nets]]
  if {$left > 0} {
    error "eco: $left signal nets have no wires after the detailed route"
  }
  puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}

global_connect
check_placement -verbose

set final $out_dir/$::env(ECO_OUT)
write_db $final.odb
if {[lsearch -exact $steps route] >= 0 || $steps eq "none"} {
  write_def $final.def
  write_verilog $final.v
}
puts "eco: $::env(ECO_OUT) written after [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_timing_report $out_dir/reports/$::env(ECO_OUT)_timing.rpt \
  "Timing after the ECO steps '$steps' at $corners with [file tail $sdc], on the SPEF of $::env(ECO_SPEF) (nets changed in the ECO chain keep old or no parasitics)"

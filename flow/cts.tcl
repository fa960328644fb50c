# ==============================================================================
# cts.tcl    clock trees, leaf balance and root delay chains
# ==============================================================================

set corners {slow fast}
source flow/common.tcl

read_db $out_dir/4_place.odb
load_timing_setup
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# The platform's clock wire estimate (51 ohm/um) is far above what the tree's
# own layers give, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

proc mux_of_clock {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {[get_property $source is_port]} {
    set net [[ord::get_db_block] findNet [get_full_name $source]]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match AO22* $master]} {
          return [$iterm getInst]
        }
        if {[string match BUF* $master] && [$iterm isInputSignal]} {
          set next [output_net [$iterm getInst]]
        }
      }
      if {$next eq ""} {
        error "clock $clock reaches no test multiplexer"
      }
      set net $next
    }
  }
  return [[sta::sta_to_db_pin $source] getInst]
}

set ck_mux   [mux_of_clock ck]
set dclk_mux [mux_of_clock dclk]
set aclk_mux [mux_of_clock aclk]
set ck_root  [output_net $ck_mux]

# The flops that make DCLK and ACLK are part of those trees, so they are
# clocked from the CK root ahead of its chain.
set divider_flops {}
foreach mux [list $dclk_mux $aclk_mux] {
  set driver [[[$mux findITerm A1] getNet] getFirstOutput]
  while {[[$driver getInst] findITerm CLK] eq "NULL"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  lappend divider_flops [$driver getInst]
}
puts "cts: divider flops [lmap flop $divider_flops {$flop getName}]"

# Cells between a divider flop and its multiplexer are clock cells, which
# synthesis left at the smallest size.
set root_cells [concat [list $ck_mux $dclk_mux $aclk_mux] $divider_flops]
foreach mux [list $dclk_mux $aclk_mux] {
  set driver [[[$mux findITerm A1] getNet] getFirstOutput]
  while {[[$driver getInst] findITerm CLK] eq "NULL"} {
    set inst [$driver getInst]
    if {[string match INVx1_* [[$inst getMaster] getName]]} {
      replace_cell [$inst getName] INVx4_ASAP7_75t_L
    }
    lappend root_cells $inst
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
}
set port_driver [[[$ck_mux findITerm A1] getNet] getFirstOutput]
if {$port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
  lappend root_cells [$port_driver getInst]
}

# Every cell from the clock ports to the tree roots is SLVT. In LVT the path
# from CK to the DCLK multiplexer took 330 ps at SS (run 26), most of the
# DCLK and ACLK insertion delay.
proc slvt {inst} {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    replace_cell [$inst getName] $twin
  }
}
foreach inst $root_cells {
  slvt $inst
}

# ------------------------------------------------------------------------------
# Crossing registers
# ------------------------------------------------------------------------------

# CK registers that launch into or capture from DCLK and ACLK registers,
# found by tracing the data paths between the domains.
set fast_data    [all_registers -clock {dclk aclk} -data_pins]
set fast_outputs [all_registers -clock {dclk aclk} -output_pins]
set launch  [get_fanin  -to   $fast_data    -startpoints_only -only_cells -flat]
set capture [get_fanout -from $fast_outputs -endpoints_only   -only_cells -flat]

set ck_registers {}
foreach cell [all_registers -clock ck -cells] {
  dict set ck_registers [get_full_name $cell] 1
}
set crossing {}
set latch_cells {}
foreach cell [concat $launch $capture] {
  set name [get_full_name $cell]
  if {[dict exists $ck_registers $name]} {
    dict set crossing $name 1
    if {[string match DLL* [get_property $cell ref_name]]} {
      dict set latch_cells $name $cell
    }
  }
}
foreach flop $divider_flops {
  dict unset crossing [$flop getName]
}

# The crossing latches sit at the capturing end and hand their data on from
# the CK fall, so they take a branch of their own, aimed at the earliest of
# the clocks that capture from them (the SRAM branch) rather than midway
# between CK and the divided trees. On the crossing branch they clocked up to
# 250 ps after the SRAMs, which left the latch-to-SRAM paths 180 ps short.
# A latch whose output reaches a clock gate's enable is captured much
# earlier: the write path's W0 gate is an input capture gate on the DCLK
# root, clocked about 240 ps before the latch branch at SS, and run 14's
# routed block missed setup there by 36.1 ps. Such latches stay on the CK
# register tree.
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set enable_latches {}
foreach cell [get_fanin -to $enables -startpoints_only -only_cells -flat] {
  if {[string match DLL* [get_property $cell ref_name]]} {
    dict set enable_latches [get_full_name $cell] 1
  }
}
set latch_loads {}
dict for {name cell} $latch_cells {
  dict unset crossing $name
  if {[dict exists $enable_latches $name]} {
    continue
  }
  lappend latch_loads [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
puts "cts: [dict size $enable_latches] crossing latches that drive a clock gate enable stay on the CK register tree"

# A crossing register behind a clock gate moves with its gate, and so do the
# gate's other registers.
set cross_loads {}
set cross_gates {}
foreach pin [all_registers -clock ck -clock_pins] {
  if {![dict exists $crossing [get_full_name [$pin instance]]]} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict set cross_gates [$driver getInst] 1
  } else {
    lappend cross_loads $pin
  }
}
foreach gate [dict keys $cross_gates] {
  lappend cross_loads [get_pins [$gate getName]/CLK]
}

set cross_pins {}
foreach pin [all_registers -clock ck -clock_pins] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {[dict exists $crossing [get_full_name [$pin instance]]] || [dict exists $cross_gates [$driver getInst]]} {
    lappend cross_pins $pin
  }
}
puts "cts: [dict size $crossing] crossing CK registers, [dict size $cross_gates] clock gates with them, [llength $cross_pins] registers on the crossing branch"

# The crossing branch gets a root of its own, moved to the CK root once the
# trees are built. Its cell is kept out of the tree's buffer list, because
# the tree builder skips a net that already holds one of its own buffers.
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets [$ck_root getName]] \
  -load_pins $cross_loads -location [centre [list [$ck_mux findITerm Y]]] -buffer_name ck_cross_root -net_name ck_cross
set cross_root [[[[sta::sta_to_db_pin [lindex $cross_loads 0]] getNet] getFirstOutput] getInst]

insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets [$ck_root getName]] \
  -load_pins $latch_loads -location [centre [list [$ck_mux findITerm Y]]] -buffer_name ck_latch_root -net_name ck_latch
set latch_root [[[[sta::sta_to_db_pin [lindex $latch_loads 0]] getNet] getFirstOutput] getInst]
puts "cts: [llength $latch_loads] crossing latches on a branch of their own"

# ------------------------------------------------------------------------------
# SRAM clocks off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins join the DCLK register tree
# after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[output_net $dclk_mux] getName]} {
      error "[$inst getName]/$pin is not on the DCLK root"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins set aside"

# ------------------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------------------

# Leaf clusters of at most 12 sinks within 30 um keep long leaf wires out:
# with the default clusters single leaves arrived up to 60 ps after their
# neighbours, and the leaf balance below needed 328 delay stages on CK
# instead of 39.
# CTS_NDR, when set, names the non-default rule strategy; the tool's default
# puts a rule on each tree's root net, which on this block is every gated
# subtree's root (965 nets carried a rule in run 24's repaired block).
set ndr_args {}
if {[info exists ::env(CTS_NDR)] && $::env(CTS_NDR) ne ""} {
  set ndr_args [list -apply_ndr $::env(CTS_NDR)]
}
# The tree is built in SLVT, and its clock gates follow. With LVT buffers
# the CK registers clocked about 440 ps after the port at SS (run 26), 90 ps
# over the 350 ps asked for.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -balance_levels {*}$ndr_args

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    slvt $inst
  }
}

# ------------------------------------------------------------------------------
# Branches moved to the CK root
# ------------------------------------------------------------------------------

foreach iterm [list [$cross_root findITerm A] [$latch_root findITerm A] {*}[lmap flop $divider_flops {$flop findITerm CLK}]] {
  $iterm disconnect
  $iterm connect $ck_root
}

# The test multiplexer would drive the divider flops over the long root wire
# with a slow edge, so they get a buffer of their own beside them.
set divider_pins [lmap flop $divider_flops {get_pins [$flop getName]/CLK}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$ck_root getName]] -load_pins $divider_pins \
  -location [centre [lmap flop $divider_flops {$flop findITerm CLK}]] \
  -buffer_name divider_clock_buffer -net_name divider_clock
set divider_buffer [[[[lindex $divider_flops 0] findITerm CLK] getNet] getFirstOutput]
set divider_buffer [$divider_buffer getInst]

# ------------------------------------------------------------------------------
# Leaf buffers on their nearest branch
# ------------------------------------------------------------------------------

# With sparse sinks over the L, the tree builder can hang a leaf buffer from a
# branch across the die, and such a leaf arrives up to 100 ps after its
# neighbours. Each leaf buffer moves to the branch net of the same level whose
# driver is nearest, when that saves more than 20 um of wire.
proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {double(abs($xa - $xb) + abs($ya - $yb)) / $::dbu}]
}

proc reparent {root skip} {
  set depth [dict create $root 0]
  set queue [list $root]
  set leaves {}
  set branches {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $skip $inst] >= 0} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          dict set depth $next [expr {[dict get $depth $net] + 1}]
          lappend queue $next
          dict set branches $net 1
        }
      } elseif {[string match *DF* $master]} {
        dict set leaves $net 1
      }
    }
  }

  set moved 0
  foreach leaf [dict keys $leaves] {
    set buffer [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    set level [dict get $depth $parent]
    set best $parent
    set best_distance [distance [[$parent getFirstOutput] getInst] $buffer]
    set first_distance $best_distance
    foreach candidate [dict keys $branches] {
      if {[dict get $depth $candidate] != $level || [dict exists $leaves $candidate]} {
        continue
      }
      set candidate_distance [distance [[$candidate getFirstOutput] getInst] $buffer]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best ne $parent && $first_distance - $best_distance > 20.0} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  puts "cts: [dict size $leaves] leaf nets below [$root getName], $moved moved"
}

reparent $ck_root [list $cross_root $latch_root $divider_buffer]
reparent [output_net $cross_root] {}
reparent [output_net $latch_root] {}
reparent [output_net $dclk_mux] {}
reparent [output_net $aclk_mux] {}

# ------------------------------------------------------------------------------
# Gated subtrees
# ------------------------------------------------------------------------------

# Placement keeps a clock gate near its enable logic, and the tree builder
# puts the root buffer of the gate's subtree at its registers, so an ICGx1
# drove the long wire between them: 33 fF and a 428 ps edge at SS on a row
# table gate, which clocked its registers 290 ps late. Each such root buffer
# moves beside its gate and drives that wire itself.
set moved_roots 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr moved_roots
}
puts "cts: $moved_roots gated subtree roots moved beside their gates"

# ------------------------------------------------------------------------------
# Input capture gates
# ------------------------------------------------------------------------------

# The registers that capture the array read data and the write data hang
# below clock gates at the leaves of their trees, and clocked about 50 ps
# after the mean arrival that the input budgets count from. Every one of the
# 1,024 read data and 512 write data bits then missed hold at FF by up to
# 45 ps, and hold repair put about 3,000 buffers along the pin edges, which
# overflowed global routing there. Each gate that clocks 16 or more input
# registers is sized up and moved to a buffer of its own on its tree's root,
# and its registers are left out of the leaf balance below.
proc gate_above {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { return $inst }
      BUF* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc root_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match AO22* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set net [$input getNet]
  }
  error "[$inst getName] reaches no clock root"
}

set input_registers {}
foreach cell [get_fanout -from [get_ports {ch*_arr_rdata* ch*_wr_*}] -endpoints_only -only_cells -flat] {
  foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
    set gate [gate_above $pin]
    if {$gate ne ""} {
      dict lappend input_registers $gate $pin
    }
  }
}
set input_pins {}
set moved_gates {}
dict for {gate pins} $input_registers {
  if {[llength [lsort -unique $pins]] < 16} {
    continue
  }
  replace_cell [$gate getName] ICGx4_ASAP7_75t_SL
  set root [root_above $gate]
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root
  while {[llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
    set buffer [[$leaf getFirstOutput] getInst]
    set leaf [[$buffer findITerm A] getNet]
    odb::dbNet_destroy [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  dict lappend moved_gates [$root getName] $clock_pin
  foreach pin [all_registers -clock_pins] {
    if {[gate_above $pin] eq $gate} {
      dict set input_pins [get_full_name $pin] 1
      dict lappend input_groups [$root getName] $pin
    }
  }
}
set input_roots {}
dict for {root pins} $moved_gates {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $root] -load_pins [sta_pins $pins] \
    -location [centre $pins] -buffer_name input_gate_root -net_name input_gates
  dict set input_roots $root [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  puts "cts: [llength $pins] input capture gates moved to a root buffer on $root"
}
puts "cts: [dict size $input_pins] input registers below them"

# ------------------------------------------------------------------------------
# SRAM clock branch
# ------------------------------------------------------------------------------

# The ungated DCLK registers are too few and too scattered to carry the SRAMs
# from their leaves, so the SRAMs get a branch of their own from the DCLK root:
# one buffer per arm and one beside each macro's clock pins. Its own chain
# sets its arrival.
set dclk_root [output_net $dclk_mux]
foreach iterm $sram_pins {
  $iterm connect $dclk_root
}

# The test multiplexer is an AO22x2, too weak for the long wires to both
# arms, so one strong buffer beside it drives them.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$dclk_root getName]] \
  -load_pins [sta_pins $sram_pins] -location [centre [list [$dclk_mux findITerm Y]]] \
  -buffer_name dclk_sram_root -net_name dclk_sram
set sram_root [[[[lindex $sram_pins 0] getNet] getFirstOutput] getInst]

set sram_roots {}
foreach channel {ch0 ch1} {
  set arm {}
  foreach iterm $sram_pins {
    if {[string match "*u_${channel}.*" [[$iterm getInst] getName]]} {
      lappend arm $iterm
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[output_net $sram_root] getName]] \
    -load_pins [sta_pins $arm] -location [centre $arm] \
    -buffer_name dclk_sram_${channel}_buffer -net_name dclk_sram_$channel
  lappend sram_roots [[[lindex $arm 0] getNet] getFirstOutput]
  set macros {}
  foreach iterm $arm {
    dict lappend macros [$iterm getInst] $iterm
  }
  dict for {macro pins} $macros {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [[[lindex $pins 0] getNet] getName]] \
      -load_pins [sta_pins $pins] -location [centre $pins] \
      -buffer_name dclk_sram_leaf_buffer -net_name dclk_sram_leaf
  }
}

# ------------------------------------------------------------------------------
# Root drivers
# ------------------------------------------------------------------------------

# Each test multiplexer drove its root net of 13 to 18 fF with a 115 ps edge
# at SS, which cost about 70 ps at the multiplexer and its first loads, so a
# BUFx24 beside it takes over the tree. The branches that their own chains
# place stay on the multiplexer, and the root chains below go in ahead of the
# driver, where each stage drives one input.
proc drive_root {mux name keep} {
  set net [output_net $mux]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[lsearch -exact $keep [[sta::sta_to_db_pin $pin] getInst]] < 0} {
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $loads \
    -location [centre [list [$mux findITerm Y]]] -buffer_name ${name}_root_driver -net_name ${name}_root
}

drive_root $ck_mux ck [list $cross_root $latch_root $divider_buffer]
drive_root $dclk_mux dclk [list $sram_root]
drive_root $aclk_mux aclk {}

# ------------------------------------------------------------------------------
# Root delay chains
# ------------------------------------------------------------------------------

# Mean arrival of a group of clock pins at SS, in ps. The session holds SS
# and FF, so the late arrival is the SS one, and the SDC's 5% late derate is
# taken out to give the midpoint of early and late.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [$path arrival]}]
  }
  return [expr {1e12 * $total / [llength $pins] / 1.05}]
}

# Delay stages go in at the root, between its driver and the tree, until the
# group's mean arrival is within half a stage of its target. Each round adds
# as many stages as the last measured stage delay asks for.
proc lengthen {root keep pins target name} {
  set stage 0
  set step 25.0
  set last ""
  while {1} {
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    if {$last ne "" && $added > 0} {
      set step [expr {max(10.0, ($mean - $last) / $added)}]
    }
    puts [format "cts: %s chain %d stages, mean arrival %.1f ps, target %.0f ps" $name $stage $mean $target]
    set added [expr {int(round(($target - $mean) / $step))}]
    if {$added <= 0 || $stage >= 40} {
      return $mean
    }
    set last $mean
    for {set k 0} {$k < $added} {incr k} {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] {
        if {[lsearch -exact $keep [[sta::sta_to_db_pin $pin] getInst]] < 0} {
          lappend loads $pin
        }
      }
      # The stage next to a branch's loads drives their long wires: a BUFx2
      # there added 60 ps and a slow edge to the SRAM branch.
      set cell [expr {[llength $loads] > 1 ? "BUFx12f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      lassign [[$root getFirstOutput] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] -load_pins $loads \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name ${name}_delay_buffer -net_name ${name}_delay
      incr stage
    }
  }
}

# Leaf buffers that arrive early get delay stages at their input, so that
# every leaf of a group lies within 20 ps and one stage of the group's latest
# one. Stages are rounded down, because an overshoot raises the whole group.
# The root chains below then set the group's mean.
proc balance {pins name} {
  set floor ""
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set leaves {}
    set members {}
    foreach pin $pins {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      dict lappend leaves $driver [$path arrival]
      dict lappend members $driver $pin
    }
    set means {}
    dict for {driver times} $leaves {
      dict set means $driver [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times] / 1.05}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    if {$floor eq ""} {
      set floor [expr {$latest - 20.0}]
    }
    set added 0
    dict for {driver mean} $means {
      set stages [expr {int(($floor - $mean) / 26.0)}]
      if {$stages <= 0} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]

      # Registers on a branch net, beside further buffers, get stages of
      # their own, since a stage ahead of the branch would delay all below.
      set branch 0
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set branch 1
        }
      }
      if {$branch} {
        set loads [dict get $members $driver]
        set anchor [[sta::sta_to_db_pin [lindex $loads 0]] getInst]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set input [expr {[string match BUF* $master] ? [$inst findITerm A] : [$inst findITerm CLK]}]
        set loads [get_pins [$inst getName]/[[$input getMTerm] getName]]
        set anchor $inst
      } else {
        continue
      }

      for {set k 0} {$k < $stages} {incr k} {
        set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        # Each stage goes in next to the loads, so the first one that a
        # branch's registers get drives them to the end: a BUFx2 there drove
        # 7 to 10 registers with up to 88 ps of clock slew at TT (run 14),
        # against 60 ps.
        set cell [expr {$branch && $k == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
          -buffer_name ${name}_balance_buffer -net_name ${name}_balance
        # A buffer for a single load is left at the driver, where it would
        # drive the long wire itself, so it is moved next to its load.
        set stage [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
        $stage setLocation {*}[$anchor getLocation]
        $stage setPlacementStatus PLACED
        incr added
      }
    }
    puts [format "cts: %s balance round %d, latest leaf %.1f ps, %d stages added" $name $round $latest $added]
    if {$added == 0} {
      return
    }
  }
}

set_propagated_clock [all_clocks]

set ck_pins {}
foreach pin [all_registers -clock ck -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[lsearch -exact $cross_pins $pin] < 0 && [lsearch -exact $latch_loads $pin] < 0 &&
      [lsearch -exact $divider_flops $inst] < 0} {
    lappend ck_pins $pin
  }
}
set aclk_pins {}
foreach pin [all_registers -clock aclk -clock_pins] {
  if {![dict exists $input_pins [get_full_name $pin]]} {
    lappend aclk_pins $pin
  }
}
set sram_clock_pins [sta_pins $sram_pins]
set dclk_pins {}
foreach pin [all_registers -clock dclk -clock_pins] {
  if {[lsearch -exact $sram_clock_pins $pin] < 0 && ![dict exists $input_pins [get_full_name $pin]]} {
    lappend dclk_pins $pin
  }
}

balance $ck_pins ck
balance $cross_pins ck_cross
balance $latch_loads ck_latch
balance $dclk_pins dclk
balance $sram_clock_pins dclk_sram
balance $aclk_pins aclk

# A chain can only add delay. Where a tree is already later than its target,
# the trees that exchange data with it follow it instead: DCLK and ACLK meet
# each other, and the crossing branch sits midway between CK and them.
# The CK chain aims 20 ps over the CK target. The mean over this tree's
# registers ran 10 ps over that of the CK registers that exchange no data with
# DCLK or ACLK, by which the target is judged, and the crossing branch came
# out 15 ps later routed than estimated here, which left the CK registers
# 80.2 ps apart across both branches at SS with a 360 ps aim (run 30).
set ck_mean   [lengthen $ck_root [list $cross_root $latch_root $divider_buffer] $ck_pins 370 ck]
set dclk_mean [lengthen $dclk_root [list $sram_root] $dclk_pins 420 dclk]
set aclk_mean [lengthen [output_net $aclk_mux] {} $aclk_pins [expr {max(420.0, $dclk_mean)}] aclk]
if {$aclk_mean > $dclk_mean + 15.0} {
  set dclk_mean [lengthen $dclk_root [list $sram_root] $dclk_pins $aclk_mean dclk]
}
set cross_target [expr {max(385.0, ($ck_mean + ($dclk_mean + $aclk_mean) / 2.0) / 2.0)}]
lengthen [output_net $cross_root] {} $cross_pins $cross_target ck_cross

# The input capture gates sit on their tree's root, which clocked their
# registers about 50 ps ahead of the rest of the tree. Each gets a chain up
# to 10 ps before its tree's mean, which keeps a hold margin against the
# input budgets and brings the tree's spread in.
dict for {root buffer} $input_roots {
  set tree_mean [expr {$root eq [[output_net $dclk_mux] getName] ? $dclk_mean : $aclk_mean}]
  lengthen [output_net $buffer] {} [dict get $input_groups $root] [expr {$tree_mean - 10.0}] input_$root
}

# The SRAMs need 50 ps of hold on every input, so their branch is aimed 20 ps
# before the DCLK registers, which meets part of that without hold buffers.
# Their inputs have most of a DCLK period of setup to give. Aimed 40 ps
# before, the SRAMs set the DCLK domain's skew: 97.9 ps at SS and 87.1 ps at
# FF with the registers (run 30). A chain only adds delay, so a branch already
# later stays as it is.
lengthen [output_net $sram_root] {} $sram_clock_pins [expr {$dclk_mean - 20.0}] dclk_sram
lengthen [output_net $latch_root] {} $latch_loads [expr {$dclk_mean - 40.0}] ck_latch

# ------------------------------------------------------------------------------
# Test clock inputs of the divided trees
# ------------------------------------------------------------------------------

# In the shift mode sclk enters the DCLK and ACLK multiplexers directly, past
# the CK multiplexer, the divider's clock buffer, the divider flop and its
# inverter, so those trees would clock about 170 ps earlier against the CK
# tree than in the functional mode. Their outputs then missed hold against
# the mean arrival that the shift budgets count from, and DCLK to CK paths
# took hold buffers that the functional mode pays for. Each multiplexer's
# sclk input gets a delay chain up to the arrival of its divider input.
proc test_clock_pin {mux} {
  set iterm [$mux findITerm B1]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "sclk"} {
        return $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "[$mux getName] B1 is not fed from sclk"
}

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {1e12 * [$path arrival]}]
}

create_clock -name sclk_probe -period 938 [get_ports sclk]
set_propagated_clock [get_clocks sclk_probe]
foreach mux [list $dclk_mux $aclk_mux] {
  set test_pin [test_clock_pin $mux]
  set divided_pin [get_pins [$mux getName]/A1]
  set stages 0
  while {$stages < 20} {
    estimate_parasitics -placement
    set test_sta [get_pins [$mux getName]/[[$test_pin getMTerm] getName]]
    set gap [expr {[pin_arrival $divided_pin] - [pin_arrival $test_sta]}]
    # A stage adds about 20 ps, and one that passes the divider input moves
    # the divided trees late against the mean arrival that the shift budgets
    # count from: run 16's chain ended 3.9 ps past it, and the tree stage
    # then took 1,659 hold buffers in shift at FF (run 14: 383, 7.5 ps short).
    if {$gap < 22.0} {
      break
    }
    lassign [$test_pin getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$test_pin getNet] getName]] -load_pins $test_sta \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name test_clock_delay_buffer -net_name test_clock_delay
    incr stages
  }
  puts [format "cts: %s sclk input %d delay stages, %.1f ps short of its divider input" [$mux getName] $stages $gap]
}

global_connect
write_db $out_dir/5_1_cts_tree.odb

# ==============================================================================
# write_netlist.tcl    logic netlist of a database for simulation
# ==============================================================================

read_db $::env(NETLIST_DB)

# Taps, fillers and decaps have no logic and no model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "write_netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST)

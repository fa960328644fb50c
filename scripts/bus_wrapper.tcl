#!/usr/bin/env tclsh
# ==============================================================================
# bus_wrapper.tcl    RTL-style bus ports around a bit-blasted netlist
# ==============================================================================

# Usage: bus_wrapper.tcl NETLIST INNER_MODULE WRAPPER_MODULE OUTPUT

lassign $argv netlist inner outer output
if {[llength $argv] != 4} {
  puts stderr "usage: bus_wrapper.tcl NETLIST INNER_MODULE WRAPPER_MODULE OUTPUT"
  exit 1
}

# ------------------------------------------------------------------------------
# Port declarations
# ------------------------------------------------------------------------------

# Ports come either as escaped bits (\ch0_ca[3]) or as whole vectors.
set order {}
set ports {}
set inside 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp "^module $inner\[ (\]" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s} $line]} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+\\([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]\s*;} $line -> direction name index]} {
    set kind bits
  } elseif {[regexp {^\s*(input|output)\s+\[([0-9]+):0\]\s+([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction index name]} {
    set kind vector
  } elseif {[regexp {^\s*(input|output)\s+([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction name]} {
    set kind scalar
    set index -1
  } else {
    puts stderr "bus_wrapper.tcl: unreadable port declaration: $line"
    exit 1
  }
  if {![dict exists $ports $name]} {
    lappend order $name
    dict set ports $name [list $direction $kind $index]
  } elseif {$index > [lindex [dict get $ports $name] 2]} {
    dict set ports $name [list $direction $kind $index]
  }
}
close $handle
if {!$inside || [llength $order] == 0} {
  puts stderr "bus_wrapper.tcl: no ports of module $inner in $netlist"
  exit 1
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

set handle [open $output w]
puts $handle "module $outer ("
set declarations {}
foreach name $order {
  lassign [dict get $ports $name] direction kind high
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  lappend declarations [format "  %-6s wire %s%s" $direction $range $name]
}
puts $handle [join $declarations ",\n"]
puts $handle ");"
puts $handle ""
puts $handle "  $inner gates ("
set connections {}
foreach name $order {
  lassign [dict get $ports $name] direction kind high
  if {$kind eq "bits"} {
    for {set bit 0} {$bit <= $high} {incr bit} {
      lappend connections "    .\\$name\[$bit\] ($name\[$bit\])"
    }
  } else {
    lappend connections "    .$name ($name)"
  }
}
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle ""
puts $handle "endmodule"
close $handle

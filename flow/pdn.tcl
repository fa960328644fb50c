# ==============================================================================
# pdn.tcl    VDD and VSS grid from M1 rails to M7 pins
# ==============================================================================

source flow/common.tcl

read_db $out_dir/2_floorplan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global connection
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The M7 straps are the block's supply pins. The die feeds them from its own
# M8 straps, 20 um apart for each net, so each net has an M7 strap every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default M6 to M7 via arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps cross each SRAM's horizontal M4 supply stripes, three pairs a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.8
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------------------

# Every supply pin of every instance must be on its net, and each net's
# grid must reach every one of them from the M7 pins.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are on no net"
}

check_power_grid -net VDD -error_file $out_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $out_dir/reports/pdn_VSS.rpt

write_db $out_dir/3_pdn.odb

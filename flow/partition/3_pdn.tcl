# Partition power grid

source $::env(FLOW_DIR)/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid, with its M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross each SRAM's M4 supply pins with M5 straps, joined to the M6 straps above
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that no M1 to M4 grid shape lies in the keep-out
lassign [keepout_box] keep_xl keep_yl keep_xh keep_yh
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box isVia]} {
        set layer [[$box getBlockVia] getBottomLayer]
      }
      if {$layer eq "NULL" || [$layer getRoutingLevel] > 4} continue
      if {[$box xMax] > $keep_xl && [$box xMin] < $keep_xh && [$box yMin] < $keep_yh} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "grid: $intruders M1 to M4 grid shapes lie in the keep-out"
}
puts "grid: no M1 to M4 shape in the keep-out"

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

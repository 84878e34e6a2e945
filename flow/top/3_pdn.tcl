# Top power grid

source $::env(FLOW_DIR)/common.tcl

open_stage 2_floorplan
derive_outline
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/grid.tcl

# Check that no M1 to M4 grid shape lies in the keep-out
lassign [keepout_box] keep_xl keep_yl keep_xh keep_yh
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getBottomLayer]
      }
      if {$layer eq "NULL" || [$layer getRoutingLevel] > 4} continue
      if {[$box xMax] > $keep_xl && [$box xMin] < $keep_xh && [$box yMax] > $keep_yl && [$box yMin] < $keep_yh} {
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

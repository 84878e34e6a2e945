# Static drop estimate of a level's grid, for comparing grid changes ahead of sign-off
# Instance power comes either from a table of a workload run (IR_POWER: instance, cell, ..., total watts)
# or from the router's timer at the typical corner with one toggle rate at every input.
# IR_GRID names a script that rebuilds the grid on the database first, to judge a grid on an older layout.
# The figure ranks grids; it is not the sign-off figure.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(IR_DB)
set block [ord::get_db_block]

if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
  }
  if {[info exists ::env(IR_M5_PITCH)]} { set ::grid_m5_pitch $::env(IR_M5_PITCH) }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(IR_GRID)
}

read_libraries {typical TT}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  set table [open $::env(IR_POWER)]
  gets $table
  set watts [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields end]
  }
  close $table
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name] -corner typical
      incr matched
    }
  }
  puts "ir estimate: power of $matched of [llength [$block getInsts]] instances from $::env(IR_POWER)"
} else {
  set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
  set_power_activity -input -activity $activity
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -corner typical -voltage_file $::env(IR_OUT)/$net.voltage.csv
}

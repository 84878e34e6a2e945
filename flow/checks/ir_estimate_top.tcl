# Static drop estimate of the top's grid, for comparing grid changes ahead of sign-off
# Instance power comes from a table of a workload run (IR_POWER), each partition copy counts
# IR_PARTITION_MW, and each bump of the modelled array feeds its rail through a pad-sized pin on
# M9. IR_GRID names a grid script to rebuild on the database first. The figure ranks grids; it is
# not the sign-off figure.

source $::env(FLOW_DIR)/common.tcl
read_libraries
if {[string match *.def $::env(IR_DB)]} {
  read_abstracts
  read_def $::env(IR_DB)
} else {
  read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Rebuild the grid
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
  }
  foreach {name variable} {IR_MESH_PITCH grid_mesh_pitch IR_M7_PITCH grid_m7_pitch IR_MESH_WIDTH grid_mesh_width} {
    if {[info exists ::env($name)]} { set ::$variable $::env($name) }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(IR_GRID)
}

# Set the instance power, by the command that this router has
proc set_power {inst watts} {
  if {[llength [info commands set_pdnsim_inst_power]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
set table [open $::env(IR_POWER)]
gets $table
set matched 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} continue
  set_power $inst [lindex $fields end]
  incr matched
}
close $table
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "join_partition"} {
    set_power $inst [expr {$::env(IR_PARTITION_MW) / 1000.0}]
  }
}
puts "ir estimate: power of $matched instances from $::env(IR_POWER), partitions at $::env(IR_PARTITION_MW) mW"

# Feed each rail at its bumps
set master [[ord::get_db] findMaster join_partition]
set partition_width [expr {[$master getWidth] / $dbu}]
set partition_height [expr {[$master getHeight] / $dbu}]
source $::env(FLOW_DIR)/outline.tcl
set m9 [$tech findLayer M9]
set half [expr {$bump_pad / 2}]
set step 2.0
set point 0.05
foreach {net_name offset} {VDD 0.25 VSS 0.75} {
  set net [$block findNet $net_name]

  # Collect the rail's M9 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }

  # Put points 2 um apart on every strap under each pad
  # Keep the rail's pin shapes as wires, since the bumps alone feed it
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_bumps] }
  set pin [odb::dbBPin_create $port]
  set points 0
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set bump_x [expr {($column + $offset) * $bump_pitch_x}]
      set bump_y [expr {($row + $offset) * $bump_pitch_y}]
      foreach strap $straps {
        lassign $strap x y0 y1
        if {abs($x - $bump_x) > $half} continue
        for {set y [expr {$bump_y - $half}]} {$y <= $bump_y + $half + 1e-6} {set y [expr {$y + $step}]} {
          if {$y < $y0 || $y > $y1} continue
          odb::dbBox_create $pin $m9 [expr {round(($x - $point) * $dbu)}] [expr {round(($y - $point) * $dbu)}] \
            [expr {round(($x + $point) * $dbu)}] [expr {round(($y + $point) * $dbu)}]
          incr points
        }
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "ir estimate: $points source points on $net_name"
}

# Give every layer the sheet and cut resistances of the sign-off's extraction
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
}

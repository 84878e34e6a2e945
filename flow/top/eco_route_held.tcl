# Route listed nets with every other net held

# The router rips up neighbours and clock trunks on an incremental route, whatever their wire type,
# and it stops when a held design is read from its own database. This session therefore reads the
# DEF, turns every other net into a special net whose shapes are its present wires, and routes the
# listed nets alone.
source $::env(FLOW_DIR)/common.tcl

read_abstracts
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]
set_wires

# Read the nets to route
set handle [open $::env(HELD_NETS)]
set routed {}
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "held route: no net $name in $::env(HELD_DEF_IN)"
  }
  dict set routed $name 1
}
close $handle
puts "held route: [dict size $routed] nets to route"

# Hold every other net as special wiring
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held route: $held nets held with $held_shapes shapes"

# Route globally, then in detail
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_held_route.congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_held_route.drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end]

# Check that every listed net has wiring, and that the router left no violation
set drc_file $::env(REPORTS_DIR)/eco_held_route.drc.rpt
if {[file size $drc_file] > 0} {
  set handle [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  error "held route: the router left violations ($violations listed in $drc_file)"
}
foreach name [dict keys $routed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "held route: $name has no wiring after routing"
  }
}
write_def $::env(HELD_DEF_OUT)
puts "held route: wrote $::env(HELD_DEF_OUT)"

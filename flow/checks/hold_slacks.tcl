# Partition hold slack by wire model

set db_file $::env(HOLD_DB)
set wires $::env(HOLD_WIRES)
set sdc_file $::env(HOLD_SDC)
set out_file $::env(HOLD_OUT)
set label "hold slacks $wires"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# Check the inputs before reading any
if {$wires ni {placement global_route extract spef}} {
  fail "unknown wire model $wires, give placement, global_route, extract or spef"
}
set inputs [list $db_file $sdc_file $::env(FLOW_DIR)/common.tcl]
if {$wires eq "spef"} {
  lappend inputs $::env(HOLD_SPEF)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

# Read the cells, SRAMs and layout as the stages do
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $db_file
set_cell_rules
set_wires
puts "$label: read $db_file"

# Load the wires of the chosen model
proc load_wires {} {
  global wires platform reports
  switch $wires {
    placement {
      # Estimate clock wires on M5, as the tree stage does
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_route {
      if {![info exists ::routed]} {
        # Remove the routed wires in this session, so that the router starts from the placement as the route stage did
        if {[info exists ::env(HOLD_FRESH_ROUTE)] && $::env(HOLD_FRESH_ROUTE)} {
          set removed 0
          foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
              odb::dbWire_destroy $wire
              incr removed
            }
          }
          puts "$::label: removed the wires of $removed nets"
        }
        set_global_routing_layer_adjustment M2-M6 0.25
        set_routing_layers -signal M2-M6 -clock M4-M6
        global_route -congestion_iterations 50 -congestion_report_file $reports/hold_slacks.congestion.rpt
        set ::routed 1
      }
      estimate_parasitics -global_routing
    }
    extract {
      set extract_args [expr {[info exists ::env(HOLD_EXTRACT_ARGS)] ? $::env(HOLD_EXTRACT_ARGS) : ""}]
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
    }
    spef {
      read_spef $::env(HOLD_SPEF)
    }
  }
}
load_wires

# Read the constraints with the scan enable free, as the layout stages do
# The wires are loaded again after, so that no net keeps the model it was reduced to while the
# constraints asked for clock arrivals.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
load_wires
puts "$label: wires and constraints loaded"

set out [open $out_file w]

# Write each endpoint's worst hold slack at the fast corner
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  fail "no hold paths"
}
foreach end $ends {
  puts $out [format "slack\t%s\t%.3f\t%s" [get_full_name [get_property $end endpoint]] \
    [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]]]
}
puts "$label: [llength $ends] hold endpoints"

# Write the hold slack of each input port's own paths
set port_paths 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk scan_en}} continue
  set ends [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $out [format "port_path\t%s\t%s\t%.3f" [get_full_name $port] [get_full_name [get_property $end endpoint]] \
      [expr {[$end slack] * 1e12}]]
  }
  incr port_paths [llength $ends]
}
if {$port_paths == 0} {
  fail "no hold paths from the input ports"
}
puts "$label: $port_paths port path endpoints"

# Read a clock pin's early and late arrival at the fast corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# Write the clock arrivals of the registers and SRAMs
set clocked 0
foreach pin [all_registers -clock_pins] {
  set times [clock_arrival $pin]
  if {[llength $times] == 2} {
    puts $out [format "arrival\t%s\t%.3f\t%.3f" [get_full_name $pin] {*}$times]
    incr clocked
  }
}
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[llength $srams] == 0} {
  fail "no SRAM clock pins"
}
foreach pin $srams {
  set times [clock_arrival $pin]
  if {[llength $times] != 2} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  puts $out [format "sram\t%s\t%s\t%.3f\t%.3f" [get_full_name $pin] \
    [get_property [get_cells -of_objects $pin] ref_name] {*}$times]
}
puts "$label: clock arrivals at $clocked register and [llength $srams] SRAM clock pins"

# Write the mean arrival that the port budgets count from, and its reference pin
set sinks [::clock_arrival::sinks clk]
if {![dict exists $sinks fast]} {
  fail "no register arrivals at the fast corner"
}
puts $out [format "mean\tfast\t%.3f\t%d" [::clock_arrival::mean [dict get $sinks fast]] [dict size [dict get $sinks fast]]]
puts $out "reference\t[get_full_name [lindex [at_mean_arrival clk] end]]"
close $out
puts "$label: wrote $out_file"

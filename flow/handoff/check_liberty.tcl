# Read-back of a level's Liberty view with its constraints

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set folder $::env(HANDOFF_LEVEL_DIR)
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]

# Read the corner's cells, which the constraints name, the listed macros and the level's view
set lib_dir $platform/lib/NLDM
foreach vt $::env(PNR_VT) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
set list_file [open $folder/macros.txt]
foreach macro [split [string trim [read $list_file]] "\n"] {
  read_liberty $kit/lib/$macro.lib
}
close $list_file
read_liberty $folder/${design}_$corner.lib
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  puts "FAIL: ${design}_$corner.lib defines no cell $design"
  exit 1
}

# Wrap the view in a module with the netlist's ports
set netlist [open $folder/$design.v]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*(wire|assign|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
set wrapper /tmp/${design}_[pid]_wrapper.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design}_wrapper
file delete $wrapper
set pins [llength [get_pins u_block/*]]
set ports [llength [get_ports *]]
puts "liberty: ${design}_$corner.lib links with $pins pins to $ports ports"
if {$pins != $ports} {
  puts "FAIL: ${design}_$corner.lib has $pins of the $ports ports"
  exit 1
}

# Time the view in the mode's constraints
set mode $::env(VIEW_MODE)
read_sdc $folder/$design.$mode.sdc
set failures 0
foreach delay {max min} {
  set slack [sta::worst_slack_cmd $delay]
  if {abs($slack) > 1e20} {
    puts "FAIL: ${design}_$corner.lib in $mode mode has no constrained $delay path"
    incr failures
  } else {
    puts [format "PASS: %s_%s.lib in %s mode, worst %s slack %.1f ps" $design $corner $mode $delay [sta::time_sta_ui $slack]]
  }
}

# Time every scan input in shift mode
if {$mode eq "shift"} {
  set scan_pins [get_pins u_block/scan_in*]
  if {[llength $scan_pins] == 0} {
    puts "FAIL: ${design}_$corner.lib has no scan_in pin"
    incr failures
  }
  set untimed 0
  foreach pin $scan_pins {
    foreach delay {max min} {
      if {[llength [find_timing_paths -to $pin -path_delay $delay]] == 0} {
        puts "FAIL: ${design}_$corner.lib times no $delay path into [get_full_name $pin] in shift mode"
        incr untimed
      }
    }
  }
  if {$untimed == 0 && [llength $scan_pins]} {
    puts "PASS: ${design}_$corner.lib times setup and hold at all [llength $scan_pins] scan inputs in shift mode"
  }
  incr failures $untimed
}
exit [expr {$failures > 0}]

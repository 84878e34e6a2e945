# Setup and hold by path class

# Reads one level's final database with extracted parasitics at one corner and ranks every endpoint
# within CLASS_WINDOW ps of failing by the class of its path. The first class that a path matches takes
# it. For each class it prints the worst slack, the endpoints that fail and those within the window,
# and the worst path with its hold buffers.

source $::env(FLOW_DIR)/common.tcl
set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 30.0}]
set reports $::env(CLASS_REPORTS)
foreach file [list $::env(CLASS_DB) $::env(CLASS_SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "path classes: FAIL, cannot read $file"
    exit 1
  }
}
file mkdir $reports

# Read the layout at one corner
read_libraries [list $corner [dict get {slow SS fast FF} $corner]]
read_db $::env(CLASS_DB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Classes in the order of the run record, each a pattern on the start and the end of a path
# A start or end pattern of - matches any pin.
if {$level eq "partition"} {
  set classes {
    "lane multiplier" - {u_core.g_lane*.u_lane.u_multiplier.*}
    "estimate read-modify-write" {u_estimates.*u_macro/*} {u_estimates.*u_macro/*}
    "estimate write from registers" - {u_estimates.*u_macro/*}
    "partition inputs" {port:*} -
    "partition outputs" - {port:*}
    "SRAM enables" - {*u_sram.u_gate.u_icg/*}
    "Schur unit" - {u_core.u_schur.*}
    "others" - -
  }
} else {
  set classes {
    "top ports in" {port:*} -
    "top ports out" - {port:*}
    "partition boundary in" - {u_partition*}
    "partition boundary out" {u_partition*} -
    "SRAM enables" - {*u_sram.u_gate.u_icg/*}
    "others" - -
  }
}

# Name of a path's start or end pin, with ports marked
proc path_pin_name {pin} {
  if {[get_property -quiet $pin is_port] == 1 || [llength [get_ports -quiet [get_full_name $pin]]]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name $pin]
}

# Rank the paths of one check type
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  puts [format "path classes %s %s: %d endpoints within %.0f ps" $check $corner [llength $paths] $window]
  set figures {}
  foreach path $paths {
    set start [path_pin_name [get_property $path startpoint]]
    set end [path_pin_name [get_property $path endpoint]]
    foreach {name start_pattern end_pattern} $classes {
      if {($start_pattern eq "-" || [string match $start_pattern $start]) && \
          ($end_pattern eq "-" || [string match $end_pattern $end])} break
    }
    set slack [get_property $path slack]
    if {![dict exists $figures $name]} {
      dict set figures $name [list $slack 0 0 $start $end $path]
    }
    lassign [dict get $figures $name] worst failing near first_start first_end first_path
    if {$slack < 0} {
      incr failing
    }
    incr near
    dict set figures $name [list $worst $failing $near $first_start $first_end $first_path]
  }

  # Print each class with its worst path and the hold buffers on it
  foreach {name start_pattern end_pattern} $classes {
    if {![dict exists $figures $name]} {
      puts [format "path classes %s %s: %-30s none within %.0f ps" $check $corner $name $window]
      continue
    }
    lassign [dict get $figures $name] worst failing near start end path
    set holds 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [string match hold* [get_full_name $cell]] && \
          [get_property $pin direction] eq "output"} {
        incr holds
      }
    }
    puts [format "path classes %s %s: %-30s worst %7.1f ps, %4d failing, %5d within %.0f ps, %d hold buffers, %s to %s" \
      $check $corner $name $worst $failing $near $window $holds $start $end]
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -fields {slew capacitance fanout} > $reports/path_classes.$level.$check.$corner.rpt
}
puts "path classes: done"

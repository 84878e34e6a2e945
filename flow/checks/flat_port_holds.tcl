# Flat hold at the partition ports

set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set top $::env(FLAT_TOP)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partitions $::env(FLAT_PARTITIONS)
set reference_name $::env(FLAT_REFERENCE)
set out_file $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set vt_list $::env(FLAT_VT)
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "fast slow"}]

proc fail {message} {
  puts "flat port holds $::mode: FAIL, $message"
  exit 1
}

# Check every input before reading any
set macro_list $kit/macros.txt
foreach file [list $sdc_file $top_netlist $top_spef $partition_netlist $partition_spef $macro_list] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

# Read the cells and SRAMs at both corners
set channel [open $macro_list]
set macros [split [string trim [read $channel]] "\n"]
close $channel
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt $vt_list {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $kit/lib/$macro.lib
  }
}

# Link both netlists with the hierarchy kept
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
foreach path $partitions {
  if {[llength [get_cells -quiet $path]] != 1} {
    fail "$top_netlist has no partition instance $path"
  }
}

# Read the top's parasitics and each partition copy's
foreach corner {slow fast} {
  read_spef -corner $corner $top_spef
  foreach path $partitions {
    read_spef -corner $corner -path $path $partition_spef
  }
}
puts "flat port holds $mode: linked $top with [llength $partitions] partitions and their parasitics"

# Time with the built tree and the SRAM derate
set ::clock_tree_built 1
read_sdc $sdc_file
set sram_cells [get_lib_cells -quiet [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Read a clock pin's early and late arrival at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  list $early $late
}

# Report the full paths through the port pins asked for
if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  foreach name $::env(FLAT_REPORT) {
    report_checks -through [get_pins $name] -path_delay min -scenes fast -format full_clock_expanded -digits 1 \
      >> [file rootname $out_file].paths.rpt
  }
}

# Time the port pins of the copies asked for
# One session that timed the ports of all four copies got a path without points at the third copy,
# so each copy is best timed in a session of its own.
set queried [expr {[info exists ::env(FLAT_QUERY)] ? $::env(FLAT_QUERY) : $partitions}]
set out [open $out_file w]
foreach path $queried {

  # Write the arrival of the partition's own port reference
  set reference [get_pins -quiet $path/$reference_name]
  if {[llength $reference] != 1} {
    fail "no reference pin $path/$reference_name"
  }
  foreach corner $corners {
    puts $out [format "reference\t%s\t%s\t%.3f\t%.3f" $path $corner {*}[clock_arrival $reference $corner]]
  }

  # Write the worst hold path through each port pin of the copy
  set timed 0
  set untimed 0
  foreach pin [get_pins $path/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set name [string range [get_full_name $pin] [string length $path/] end]
    foreach corner $corners {
      set ends [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $out [format "untimed\t%s\t%s\t%s\t%s" $path $name $direction $corner]
        incr untimed
        continue
      }
      set end [lindex $ends 0]
      set points [get_property $end points]
      if {[llength $points] == 0} {
        fail "no path points through $path/$name at the $corner corner"
      }

      # Read the launching register's clock arrival, none where the path starts at a port
      set start [get_property $end startpoint]
      set launch nan
      if {![get_property $start is_port]} {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        if {[llength $clock_pin] == 1} {
          set launch [format %.3f [lindex [clock_arrival $clock_pin $corner] 0]]
        }
      }

      # Find the data arrival at the first pin past the boundary
      set inside ""
      set inside_arrival 0
      set crossed 0
      foreach point $points {
        set point_name [get_full_name [get_property $point pin]]
        set within [string match $path/* $point_name]
        if {($direction eq "input" && $within) || ($direction eq "output" && $crossed && !$within)} {
          set inside $point_name
          set inside_arrival [get_property $point arrival]
          break
        }
        if {$within} {
          set crossed 1
        }
      }
      puts $out [format "path\t%s\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s\t%.3f\t%s" $path $name $direction $corner \
        [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $inside $inside_arrival $launch]
      incr timed
    }
  }
  puts "flat port holds $mode: $path, $timed port paths timed, $untimed untimed"
}
close $out
puts "flat port holds $mode: wrote $out_file"

# Flat timing of the top with its partitions

set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set top $::env(FLAT_TOP)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partitions $::env(FLAT_PARTITIONS)
set reports $::env(FLAT_REPORTS)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set vt_list $::env(FLAT_VT)

proc fail {message} {
  puts "flat timing $::mode: FAIL, $message"
  exit 1
}

# Check every input before reading any
set macro_list $kit/macros.txt
foreach file [list $::env(FLAT_CLOCK_TREE) $sdc_file $top_netlist $top_spef $partition_netlist $partition_spef $macro_list] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
file mkdir $reports

# Read the cells and SRAMs at the slow, fast and typical corners
# The SRAMs have one typical view, which serves every corner. The typical corner is read for the
# clock slew alone.
set session_start [clock seconds]
set channel [open $macro_list]
set macros [split [string trim [read $channel]] "\n"]
close $channel
define_corners slow fast typical
foreach {corner code} {slow SS fast FF typical TT} {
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

# Check that every cell of both netlists has a timing view
# The timer links a cell without one as an empty box, which cuts its paths. Fill, decap and tap
# cells have no view and no function.
set modules {}
set masters {}
foreach netlist [list $partition_netlist $top_netlist] {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    dict set modules $name 1
  }
  foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
    dict set masters $name 1
  }
}
foreach name [dict keys $masters] {
  if {$name in {module input output inout wire assign} || [dict exists $modules $name]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    fail "cell $name has no timing view"
  }
}

# Link both netlists with the hierarchy kept, so that each partition copy has a path
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
foreach path $partitions {
  if {[llength [get_cells -quiet $path]] != 1} {
    fail "$top_netlist has no partition instance $path"
  }
}
puts "flat timing $mode: linked $top with [llength $partitions] partitions"

# Read the top's parasitics and each partition copy's, for each corner
foreach corner {slow fast typical} {
  read_spef -corner $corner $top_spef
  foreach path $partitions {
    read_spef -corner $corner -path $path $partition_spef
  }
}

# Check that every driver with a load has parasitics
# Extraction leaves out nets that no pin reads, such as unused carry outputs, and tie nets carry no
# transitions, so both are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [split [sta::redirect_string_end] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [join $listing] -> count]} {
  fail "unparsed parasitic annotation report"
}
set missing {}
foreach line $listing {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    fail "unparsed driver $name in the parasitic annotation report"
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match TIE* [get_property $cell ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
puts "flat timing $mode: $count drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] "\n"]
  fail "[llength $missing] loaded drivers without parasitics"
}

# Time with the built clock tree, and record each clock's slew bound as the constraints set it
# The timer keeps the bound but offers no query for it, so set_max_transition is wrapped while the
# constraints are read.
set ::clock_tree_built 1
set clock_slew_bounds {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach clock [lindex $args end] {
      dict set ::clock_slew_bounds [get_name $clock] [lindex $args end-1]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
puts "flat timing $mode: constraints read in [expr {[clock seconds] - $session_start}] s, clock-path slew bounds: [expr {[dict size $clock_slew_bounds] ? $clock_slew_bounds : "none"}]"

# Derate every SRAM by 10%, since each has only a typical view
# The top's constraints name only its own macro, and the partitions' macros need the same.
set sram_cells [get_lib_cells -quiet [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Measure the clock trees across the hierarchy
set tree_corners {slow fast}
set slew_corners {slow fast typical}
source $::env(FLAT_CLOCK_TREE)

# Report the worst setup and hold slack of each corner, with the ports and without them
# The constraints count port budgets from the mean clock arrival of the registers, which in a flat
# session takes in the partitions' flops too, so port paths are judged by sign-off at the top alone.
set failed 0
foreach paths {all internal} {
  if {$paths eq "internal"} {
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/$mode.$corner.$paths.setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/$mode.$corner.$paths.hold.rpt
    foreach {check side} {setup max hold min} {
      set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      if {abs($slack) > 1e20} {
        puts "flat timing $mode $corner: no $check paths ($paths)"
        set failed 1
        continue
      }
      if {$paths eq "all"} {
        puts [format "flat timing %s %s: worst %s slack %.1f ps with port paths (not judged)" $mode $corner $check $slack]
        continue
      }
      puts [format "flat timing %s %s: worst %s slack %.1f ps" $mode $corner $check $slack]
      if {$slack < 0} {
        set failed 1
      }
    }
  }
}
puts "flat timing $mode: session took [expr {[clock seconds] - $session_start}] s"
set problems {}
if {$tree_failed} {
  lappend problems "clock figures missing or clock slew over its bound (see $reports/$mode.clocks.rpt)"
}
if {$failed} {
  lappend problems "negative slack or no paths (see $reports/$mode.*.internal.*.rpt)"
}
if {[llength $problems]} {
  fail [join $problems ", and "]
}
puts "flat timing $mode: PASS"

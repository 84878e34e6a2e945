# Partition flow settings and shared steps

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set vt_list $::env(PNR_VT)
file mkdir $results $reports

set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_tag

# SLVT share of the logic cells, held 1% under the specification's 25%
set slvt_cap [expr {[info exists ::env(SLVT_CAP)] ? $::env(SLVT_CAP) : 0.24}]

# Read the release's macro list
set macro_file [open $kit/macros.txt]
set macros [split [string trim [read $macro_file]] "\n"]
close $macro_file

# Read the cell and macro views at both corners
proc read_libraries {{corners {slow SS fast FF}}} {
  global platform kit vt_list macros
  set lib_dir $platform/lib/NLDM
  define_corners {*}[dict keys $corners]
  foreach {corner code} $corners {
    foreach vt $vt_list {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }

    # The SRAMs have one typical view, which serves both corners
    foreach macro $macros {
      read_liberty -corner $corner $kit/lib/$macro.lib
    }
  }
}

# Read the technology, cell and macro abstracts
proc read_abstracts {} {
  global platform kit vt_list vt_tags macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
}

# Bar cells without a scan twin and the platform's slow small cells
proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
}

# Wire values and routing layers
proc set_wires {} {
  global platform
  if {[info exists ::env(SET_RC_TCL)] && $::env(SET_RC_TCL) ne ""} {
    source $::env(SET_RC_TCL)
  } else {
    source $platform/setRC.tcl
  }
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}

# Open the database of an earlier stage with the functional constraints
# The flow leaves the scan enable free and times the scan inputs again, so that shift paths are
# repaired for hold too.
proc open_stage {name {tree_built 0}} {
  global results
  read_libraries
  read_db $results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  set_cell_rules
  set_wires
}

# Save the stage's database, and a DEF for other tools
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "saved $results/$name.odb"
}

# Report slack at the slow corner for setup and at the fast corner for hold
proc report_stage_timing {name} {
  global reports
  set file $reports/$name.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $file
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, %d logic cells, SLVT %.1f%%" \
    $name $setup $tns $hold $logic [expr {100.0 * $slvt / max($logic, 1)}]]
}

# Process-monitor keep-out in local microns {x0 x1 depth}, from the top outline for this die
# The top outline follows the partition's size, so the box is derived afresh from the die area. The
# outline script runs in an interpreter of its own, because its names (die_width, row_height and
# others) are the top's and would overwrite the partition's.
proc partition_keepout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [interp create]
  $outline eval [list set partition_width [expr {[$die dx] / double($dbu)}]]
  $outline eval [list set partition_height [expr {[$die dy] / double($dbu)}]]
  $outline eval [list source $::env(OUTLINE_TCL)]
  set keepout [list [$outline eval set keepout_local_x0] [$outline eval set keepout_local_x1] \
    [$outline eval {expr {max($keepout_depth_north, $keepout_depth_south)}}]]
  interp delete $outline
  return $keepout
}

# Process-monitor keep-out in database units, from the partition's south-west die corner
# The box grows by 0.5 um on its three inner sides, so that no snap to the grid leaves a sliver uncovered.
proc keepout_box {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [partition_keepout] x0 x1 depth
  set growth 0.5
  list [expr {round(($x0 - $growth) * $dbu)}] 0 [expr {round(($x1 + $growth) * $dbu)}] \
    [expr {round(($depth + $growth) * $dbu)}]
}

# Place the pins by interface, clear of the keep-out
proc place_partition_pins {} {
  lassign [partition_keepout] x0 x1
  set from [expr {floor($x0 - 1)}]
  set to [expr {ceil($x1 + 1)}]
  set_io_pin_constraint -pin_names [get_ports sample_*] -region left:*
  set_io_pin_constraint -pin_names [get_ports {load_* drain_*}] -region right:*
  set_io_pin_constraint -pin_names [get_ports {ctl_* scan_* clk rst_n}] -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -exclude bottom:$from-$to -exclude top:*
}

# Hold the SLVT share of the logic cells to a cap
# The cells turned back to LVT are those with the most setup slack on their outputs.
proc cap_slvt_share {cap} {
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr logic
    }
  }
  set slvt [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *]
  set excess [expr {[llength $slvt] - int(floor($cap * $logic))}]
  if {$excess > 0} {
    set ranked {}
    foreach cell $slvt {
      set slack 1e9
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      lappend ranked [list $slack $cell]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
      set cell [lindex $entry 1]
      set lvt [string range [get_property $cell ref_name] 0 end-2]L
      replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
    }
  }
  set share [expr {100.0 * min([llength $slvt], int(floor($cap * $logic))) / $logic}]
  puts [format "vt: SLVT %.1f%% of %d logic cells, %d turned back to LVT" $share $logic [expr {max($excess, 0)}]]
}

# Repair setup, then bring the SLVT share back under its cap and repair again without threshold swaps
# The repair aims 15 ps past zero, because flat timing and the top's view read the partition's worst
# path up to 20 ps worse than the router's own extraction did (the Schur bound's product at 833 ps).
proc repair_setup {} {
  global slvt_cap
  repair_timing -setup -setup_margin 15
  cap_slvt_share $slvt_cap
  repair_timing -setup -setup_margin 15 -skip_vt_swap
  cap_slvt_share $slvt_cap
}

# Clock pins of the registers that the functional input ports feed, through their port buffers
proc port_register_clocks {} {
  set clocks {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en}} continue
    if {[string match scan_in* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          lappend clocks "[$inst getName]/CLK"
        } elseif {[regexp {^(BUF|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# Repair hold, asking the SRAMs' inputs and the input port registers for more than the rest
# On release 1.2's layout the router's estimates read hold at FF up to 21.0 ps better than sign-off at
# the SRAM inputs (estimate bank 1, global routes) and up to 17.6 ps better at the input registers
# (ctl_*, placement), so those paths get 25 ps and 22 ps of hold uncertainty while they are repaired.
proc repair_hold {} {
  global slvt_cap
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 6}]
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  set port_clocks [get_pins [port_register_clocks]]
  set_clock_uncertainty -hold 25 $sram_clocks
  set_clock_uncertainty -hold 22 $port_clocks
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $sram_clocks
  unset_clock_uncertainty -hold $port_clocks
  cap_slvt_share $slvt_cap
}

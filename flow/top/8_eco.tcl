# Top post-route ECO

source $::env(FLOW_DIR)/common.tcl
source [file dirname $::env(FLOW_DIR)]/sram_clocks.tcl

open_stage 7_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]

# Pins of the clock network over a slew bound, each with its slew, worst first
proc clock_slew_pins {bound} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
  }
  set over {}
  foreach pin [get_fanout -from $sources -flat -trace_arcs timing] {
    if {![sta::is_clock $pin] || [get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $bound} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  lsort -real -decreasing -index 1 $over
}

# Buffer the clock wires whose far pins are over the stage's slew bound on the extracted wires
# The tree stage and the global routes estimate a clock wire before the router has chosen it. In r060
# the router took a ring_clk net 230 um to a tree buffer that stood 141 um from its driver, by a Steiner
# point near another branch, and the buffer's input read 135.8 ps at SS against the 90 ps bound, while
# both estimates read it under 80 ps. Each such pin leaves its net for a chain of buffers on the straight
# line from the net's driver, with segments of at most 75 um; the SRAM gates' chains at 70 um and the
# tree's single-load trunks of up to 125 um read under the bound at SS.
proc repair_clock_slew {bound master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repaired 0
  foreach entry [clock_slew_pins $bound] {
    lassign $entry name slew
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      error "eco: no pin $name in the database"
    }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "eco: clock slew %.1f ps at %s, driven by a port, left as it is" $slew $name]
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    set count [expr {int(ceil($distance / 75.0)) - 1}]
    if {$count < 1} {
      puts [format "eco: clock slew %.1f ps at %s, %.1f um from its driver, left as it is" $slew $name $distance]
      continue
    }
    $pin disconnect
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      set buffer [odb::dbInst_create $block $master clkbuf_slew_${repaired}_$index]
      set output [odb::dbNet_create $block clknet_slew_${repaired}_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    $pin connect $feed
    puts [format "eco: clock slew %.1f ps at %s, %.1f um from %s, %d buffers" $slew $name $distance \
      [[$driver getInst] getName] $count]
    incr repaired
  }
  return $repaired
}

# Hold the ECO to the constraints' clock slew bound, which flat timing checks on the same extraction
# The stage's extraction read r060's pin at 135.8 ps, as flat timing did. A bound 10 ps under it made
# the stage split two tree nets that read 80.1 and 86.2 ps in r063, which moved partition 3's clock,
# cost 4,132 hold buffers and left setup at -16.0 ps.
set clock_slew_bound [sdc_clock_slew_limit $::env(SDC_FUNC)]
set_max_transition -clock_path $clock_slew_bound [all_clocks]

# Repair the clock wires, then slew, capacitance and fanout, then setup at the slow corner and hold
# at the fast one
# The top's cells stay far under the SLVT cap, which the shared script checks after the repair.
proc eco_repair {} {
  global clock_slew_bound primary_tag
  repair_clock_slew $clock_slew_bound [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 10
}
set eco_top_layer M7
set eco_slvt_limit 25.0

source $::env(FLOW_DIR)/../eco.tcl
foreach entry [clock_slew_pins $clock_slew_bound] {
  puts [format "eco: after, clock slew %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}

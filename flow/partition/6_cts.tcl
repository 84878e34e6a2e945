# Partition clock tree

source $::env(FLOW_DIR)/common.tcl

open_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAMs' clock pins off the clock before the tree is built
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers'.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# Build the tree on M5 wire values, with a bounded skew
set_wire_rc -clock -layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable {*}$cts_args

# Hang each SRAM on the leaf net of the nearest registers of its own clock
# Only buffers are followed: a leaf behind a clock gate or an inverter would gate or invert the SRAM's clock.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# Give each SRAM a strong buffer of its own at the leaf buffers' level
# Its clock pin (25 fF) would otherwise slow the leaf's registers, and a leaf-sized buffer
# (BUFx4) takes 35 ps to drive it, which put the SRAMs 16 ps behind their registers.
dict for {inst root} $sram_clocks {
  if {$root eq "NULL"} continue
  lassign [[$inst findITerm clk] getAvgXY] found sram_x sram_y
  set best {}
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    lassign $leaf net registers
    foreach register $registers {
      lassign [$register getAvgXY] found x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [$inst getName]"
  }
  set leaf_buffer {}
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    [$inst findITerm clk] connect $best
    puts "cts: [$inst getName] on the clock port's net, which has no tree"
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  # Feed it from two levels above the registers, so that the SRAM is clocked a few ps ahead
  # of them, which leaves hold into its 50 ps window to the data paths
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_sram_$name]
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  $buffer setLocation [expr {round($sram_x - 2 * $dbu)}] [expr {round($sram_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a buffer beside %s, registers %.1f um away" [$inst getName] [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Time the built tree and reread the constraints, so that port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts.skew.rpt

# Repair after the tree: setup at the slow corner, hold at every corner
repair_design
repair_setup
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_cts
save_stage 6_cts

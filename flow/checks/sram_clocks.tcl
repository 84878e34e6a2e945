# SRAM clock gates of a layout

# Reads a level's database and checks that every SRAM of the release is clocked through its own
# gate and strong buffer. With SRAM_CHECK_BREAK set, one SRAM is first hung on its gate's clock net
# without the gate, as a self-test that must fail. With SRAM_CHECK_CORNER and SRAM_CHECK_SPEF set,
# it also reports at that corner where each gate and SRAM is clocked against the registers' mean, and
# fails where an SRAM's lead over that mean is outside the corner's bound.

source $::env(FLOW_DIR)/common.tcl
set corner [expr {[info exists ::env(SRAM_CHECK_CORNER)] ? $::env(SRAM_CHECK_CORNER) : ""}]
if {$corner ne ""} {
  read_libraries [list $corner [dict get {slow SS fast FF} $corner]]
}
read_db $::env(SRAM_CHECK_DB)
source [file dirname $::env(FLOW_DIR)]/sram_clocks.tcl
set masters $::env(SRAM_CHECK_MASTERS)

# Hang the first SRAM ungated
if {[info exists ::env(SRAM_CHECK_BREAK)] && $::env(SRAM_CHECK_BREAK) ne ""} {
  set inst [lindex [sram_insts $masters] 0]
  set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set clock_net [[$gate findITerm CLK] getNet]
  [$inst findITerm clk] disconnect
  [$inst findITerm clk] connect $clock_net
  puts "sram clocks: self-test, [$inst getName] hung on [$clock_net getName] without its gate"
}

if {[catch {check_sram_clocks $masters BUFx12f*} message]} {
  puts "sram clocks: FAIL, $message"
  exit 1
}

# Report the arrivals and leads at one corner from extracted parasitics
if {$corner ne ""} {
  # SRAM lead over the registers' mean in ps, bounded by the hold window at FF and the write data's setup at SS
  set lead_bounds {fast {minimum 5.0} slow {maximum 125.0}}
  if {![dict exists $lead_bounds $corner]} {
    puts "sram clocks: FAIL, no lead bound for the $corner corner"
    exit 1
  }
  lassign [dict get $lead_bounds $corner] side bound
  set wording [dict get {minimum "at least" maximum "at most"} $side]
  puts "sram clocks $corner: each SRAM must lead the registers' mean by $wording $bound ps"

  read_spef $::env(SRAM_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  lassign [register_arrivals clk] mean
  puts [format "sram clocks %s: registers of clk at %.1f ps on average" $corner $mean]
  set outside 0
  foreach inst [sram_insts $masters] {
    set gate [sram_gate_of $inst]
    set gate_arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [get_property $pin arrival_max_rise]
    if {$gate_arrival eq "" || $arrival eq ""} {
      puts "sram clocks: FAIL, no clock arrival at [$inst getName] or its gate"
      exit 1
    }
    set lead [expr {$mean - $arrival}]
    set within [expr {$side eq "minimum" ? $lead >= $bound : $lead <= $bound}]
    puts [format "sram clocks %s: %s gate at %.1f ps, SRAM at %.1f ps, %.1f ps ahead of the mean, slew %.1f ps%s" \
      $corner [$inst getName] $gate_arrival $arrival $lead [get_property $pin slew_max_rise] \
      [expr {$within ? "" : ", outside the bound"}]]
    if {!$within} {
      incr outside
    }
  }
  if {$outside} {
    puts "sram clocks: FAIL, $outside SRAMs do not lead the registers' mean by $wording $bound ps at $corner"
    exit 1
  }
}
puts "sram clocks: PASS"

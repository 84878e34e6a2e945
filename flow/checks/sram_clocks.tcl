# SRAM clock gates of a layout

# Reads a level's database and checks that every SRAM of the release is clocked through its own
# gate and strong buffer. With SRAM_CHECK_BREAK set, one SRAM is first hung on its gate's clock net
# without the gate, as a self-test that must fail.

source $::env(FLOW_DIR)/common.tcl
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
puts "sram clocks: PASS"

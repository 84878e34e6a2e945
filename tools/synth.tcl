# Partition synthesis

# Settings from tools.mk
set top $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set sdc_file $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set vt_list $::env(SYNTH_VT)
set_thread_count $::env(THREADS)

# Read the slow-corner cells; the first Vt gives the flops and clock gates
set tags {LVT L RVT R SLVT SL}
foreach vt $vt_list {
  set lib_dir $platform/lib/NLDM
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Read the release's SRAMs last, since their Liberty is in ns
set macro_file [open $kit/macros.txt]
foreach macro [split [string trim [read $macro_file]] "\n"] {
  read_liberty $kit/lib/$macro.lib
  read_lef $kit/lef/$macro.lef
}
close $macro_file

# Bar cells without a scan twin, the platform's slow small cells, and scan flops
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]

# Keep every register of the source under its own name, before the design is linked
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on register enables
set clock_gate ICGx1_ASAP7_75t_[dict get $tags [lindex $vt_list 0]]
set_clock_gating -cells $clock_gate -min_bits 4

# Read the design
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list_file
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Build the estimate banks' adders for speed
# The read-modify-write runs from a bank's read data through its adder to its own write data in one
# cycle. Timed against the whole cycle, synthesis built a ripple adder of about 400 ps, and the layout
# then left 6 ps at SS. Bound the paths into the write data to the derated read (240 ps) and 190 ps.
set estimate_inputs [get_pins -hierarchical -quiet -filter "direction == input" *u_estimates*u_macro/wd_in*]
if {[llength $estimate_inputs]} {
  set_max_delay 430 -to $estimate_inputs
}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v

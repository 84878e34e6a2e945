# Top finish

source $::env(FLOW_DIR)/common.tcl

open_stage 8_eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]

# Fill every row gap and join the new cells to the supplies
# Each threshold flavour needs fillers of its own implant.
set fill_cells {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_verilog $results/$design.v
save_stage 9_finish

# Extract and time the filled layout at both corners
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/$design.spef
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]
extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
report_stage_timing 9_finish
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set file $reports/9_finish.$corner.$check.rpt
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -digits 1 > $file
    set handle [open $file]
    set slacks [lmap {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [read $handle]] {set slack}]
    close $handle
    if {![llength $slacks]} {
      error "finish: no $check slack at the $corner corner in $file"
    }
    puts [format "9_finish %s %s: worst slack %.1f ps" $corner $check [tcl::mathfunc::min {*}$slacks]]
  }
}
report_power -corner slow > $reports/9_finish.power.rpt

# Merge the cells' and the partition's layouts into the GDS
# The staging macros have no layout and keep their LEF abstracts.
set gds_files [lmap vt $vt_list {
  string cat $platform/gds/asap7sc7p5t_28_ [dict get $vt_tags $vt] _220121a.gds
}]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
lappend lef_files $kit/lef/$staging_macro.lef $partition_views/join_partition.lef
puts [exec klayout -zz -r $::env(FLOW_DIR)/merge_gds.py \
  -rd tech=$platform/KLayout/asap7.lyt -rd def_file=$results/9_finish.def -rd top=$design \
  -rd lefs=[join $lef_files ,] -rd gds=[join $gds_files ,] -rd blocks=$partition_views/join_partition.gds \
  -rd out=$results/$design.gds 2>@1]

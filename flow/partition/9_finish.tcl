# Partition finish

source $::env(FLOW_DIR)/common.tcl

open_stage 8_eco 1
set block [ord::get_db_block]

# Time the routed wires as extracted, before fill
# Timing reads the extraction as sign-off does; the SPEF keeps the couplings.
set extraction_rules $platform/rcx_patterns.rules
set extract_args [expr {[info exists ::env(EXTRACT_TIMING_ARGS)] ? $::env(EXTRACT_TIMING_ARGS) : ""}]
extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
report_stage_timing 9_finish_routed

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

# Extract and time the filled layout at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/$design.spef
extract_parasitics -ext_model_file $extraction_rules {*}$extract_args
report_stage_timing 9_finish
report_power -corner slow > $reports/9_finish.power.rpt

# Write the layout, netlist and abstract
write_verilog $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
save_stage 9_finish

# Merge the cells' layouts into the GDS
set gds_files [lmap vt $vt_list {
  string cat $platform/gds/asap7sc7p5t_28_ [dict get $vt_tags $vt] _220121a.gds
}]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $kit/lef/$macro.lef
}
exec klayout -zz -r $::env(FLOW_DIR)/merge_gds.py \
  -rd tech=$platform/KLayout/asap7.lyt -rd def_file=$results/9_finish.def -rd top=$design \
  -rd lefs=[join $lef_files ,] -rd gds=[join $gds_files ,] -rd out=$results/$design.gds \
  >@ stdout 2>@ stderr

# Layout with one spare cluster removed

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [lsort [glob -nocomplain $::env(KIT_DIR)/lef/*.lef]] {
  read_lef $lef
}
if {$::env(CHECK_LEVEL) eq "top"} {
  read_lef $::env(PARTITION_VIEWS)/join_partition.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Remove the cluster's cells and tie nets
set cluster $::env(DROP_CLUSTER)
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${cluster}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [list spare_${cluster}_low spare_${cluster}_high] {
  set object [$block findNet $net]
  if {$object ne "NULL"} {
    odb::dbNet_destroy $object
  }
}
if {!$removed} {
  error "drop: no cell of spare cluster $cluster in $::env(CHECK_DEF)"
}
write_def $::env(DROP_DEF)
puts "drop: removed $removed cells of spare cluster $cluster, wrote $::env(DROP_DEF)"

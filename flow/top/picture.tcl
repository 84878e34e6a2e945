# Layout picture from a stage's DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(KIT_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PARTITION_VIEWS)/join_partition.lef
read_def $::env(PICTURE_DEF)

# Leave out the grid's straps, which would hide the cells
if {![info exists ::env(PICTURE_GRID)]} {
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Save the picture with the viewer's default controls
# Switching the controls off and back on by group hid the signal wires.
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.125}] $::env(PICTURE_FILE)

# Layout picture from a stage's DEF

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [glob $kit/lef/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the grid's straps, which would hide the cells
if {![info exists ::env(PICTURE_GRID)]} {
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Save the picture
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}] $::env(PICTURE_FILE)

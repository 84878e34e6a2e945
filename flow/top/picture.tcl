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

# Save the picture
# save_image runs inside the viewer's own session, which it needs when there is no display.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 4000}]
set controls {"Layers/*" "Instances/*" "Misc/Instances/Pins" "Misc/Instances/Blockages" "Misc/Scale bar"}
set commands [list {gui::set_display_controls "*" visible false}]
foreach control $controls {
  lappend commands "gui::set_display_controls \"$control\" visible true"
}
lappend commands gui::fit "save_image -width $width $::env(PICTURE_FILE)"
gui::show [join $commands "; "] false

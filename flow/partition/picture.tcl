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

# Leave out the signal wires but those of the named nets
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach net [[ord::get_db_block] getNets] {
    set keep 0
    foreach pattern $::env(PICTURE_WIRES) {
      if {[string match $pattern [$net getName]]} {
        set keep 1
      }
    }
    if {!$keep && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Leave out the standard cells but the named ones
if {[info exists ::env(PICTURE_CELLS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set keep 0
    foreach pattern $::env(PICTURE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
    }
  }
}

# Save the picture, of the whole die or of an area in um
set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image {*}$area -resolution $resolution $::env(PICTURE_FILE)

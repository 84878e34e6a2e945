# Read-back of a level's abstract, DEF and macro list

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set folder $::env(HANDOFF_LEVEL_DIR)
set supply_layer $::env(SUPPLY_LAYER)
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the technology, the cells and every macro of the hand-off list
set list_file [open $folder/macros.txt]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
check [expr {[llength $macros] > 0}] "macros.txt lists [llength $macros] macros"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
set db [ord::get_db]
set missing [lmap macro $macros { expr {[$db findMaster $macro] eq "NULL" ? $macro : [continue]} }]
check [expr {![llength $missing]}] "every listed macro has a LEF master[expr {[llength $missing] ? ", not $missing" : ""}]"

# Read the hardened partition's own abstract where the level places it
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
  lappend macros join_partition
}

# Read the level's DEF
read_def $folder/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check [expr {[$block getName] eq $design}] "DEF holds the block [$block getName]"
set instances [llength [$block getInsts]]
set blocks {}
set foreign {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
    if {[$master getName] ni $macros} {
      lappend foreign [$master getName]
    }
  }
}
check [expr {$instances > 0}] "DEF places $instances instances, blocks: $blocks"
check [expr {![llength $foreign]}] "every block in the DEF is on the macro list[expr {[llength $foreign] ? ", not [lsort -unique $foreign]" : ""}]"
if {[info exists ::env(PARTITION_COPIES)]} {
  set copies [expr {[dict exists $blocks join_partition] ? [dict get $blocks join_partition] : 0}]
  check [expr {$copies == $::env(PARTITION_COPIES)}] "DEF places $copies copies of join_partition"
}

# Read the level's own abstract and hold it to the DEF
read_lef $folder/$design.lef
set master [$db findMaster $design]
check [expr {$master ne "NULL"}] "abstract defines the macro $design"
if {$master ne "NULL"} {
  set die [$block getDieArea]
  check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] [format \
    "abstract size %.3f x %.3f um against the DEF's die %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signal_pins [$mterm getName]
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  check [expr {[lsort $signal_pins] eq [lsort $ports]}] "abstract has [llength $signal_pins] signal pins, the DEF [llength $ports] ports"
  foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    set layers {}
    set shapes 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          incr shapes
        }
      }
    }
    set layers [lsort -unique $layers]
    check [expr {$layers eq $supply_layer}] "abstract pin $supply has $shapes shapes on $layers"
  }
}

if {$failures} {
  puts "check: $design abstract and DEF, $failures failed"
  exit 1
}
puts "check: $design abstract and DEF read back"

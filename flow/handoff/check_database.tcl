# Read-back of a level's database

set design $::env(DESIGN)
set folder $::env(HANDOFF_LEVEL_DIR)
read_db $folder/$design.odb
set block [ord::get_db_block]

# Hold the database to the DEF that was handed off beside it
set instances [llength [$block getInsts]]
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr nets
  }
}
set def [open $folder/$design.def]
set components -1
set def_nets -1
while {[gets $def line] >= 0} {
  regexp {^COMPONENTS ([0-9]+) ;} $line -> components
  if {[regexp {^NETS ([0-9]+) ;} $line -> def_nets]} break
}
close $def
puts "database: $design.odb holds [$block getName] with $instances instances and $nets signal nets"
if {[$block getName] ne $design || $instances != $components || $nets != $def_nets} {
  error "check: $design.odb does not match $design.def ($components components, $def_nets nets)"
}
puts "PASS: $design.odb matches $design.def"

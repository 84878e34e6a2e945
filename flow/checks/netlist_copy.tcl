# Netlist copy for an equivalence check

# Arguments: netlist, copy, then output ports to drop and instance pins to join anew (INSTANCE/PIN=NET)
if {[llength $argv] < 3} {
  puts stderr "usage: netlist_copy.tcl NETLIST COPY PORT|INSTANCE/PIN=NET.."
  exit 2
}
set edits [lassign $argv source target]

proc fail {message} {
  puts stderr "netlist copy: FAIL, $message"
  exit 1
}

if {[catch {open $source} input]} {
  fail "cannot read $source"
}
set text [read $input]
close $input

foreach edit $edits {

  # Join an instance pin to another net
  if {[regexp {^([^/]+)/([^=]+)=(.+)$} $edit -> instance pin net]} {
    set pattern "(\\s\\\\?[string map {. \\. [ \\[ ] \\]} $instance]\\s*\\(\[^;\]*?\\.$pin\\s*\\()(\[^()\]*)(\\))"
    if {[regsub $pattern $text "\\1$net\\3" text] != 1} {
      fail "no single connection of $instance/$pin in $source"
    }
    puts "netlist copy: $instance/$pin joined to $net"
    continue
  }

  # Take an output port out of the header of the first module
  if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    fail "no module header in $source"
  }
  lassign $list_range first last
  set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
  set index [lsearch -exact $names $edit]
  if {$index < 0} {
    fail "$source has no port $edit"
  }
  set names [lreplace $names $index $index]
  set text [string replace $text $first $last [join $names ", "]]

  # Declare it as a wire, so that the cells that drive it stay connected
  set pattern "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]+\\\]\\s*)?)$edit\\s*;"
  if {[regsub $pattern $text "\n\\1wire\\2$edit;" text] != 1} {
    fail "no single output declaration of $edit in $source"
  }
  puts "netlist copy: port $edit dropped"
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "netlist copy: wrote $target"

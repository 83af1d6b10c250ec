# Copy a netlist with the named output ports turned into wires: IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    error "no module header in $source"
  }
  lassign $header first last
  set names [string range $text $first $last]
  set kept [lsearch -all -inline -not -exact [lmap name [split $names ,] {string trim $name}] $port]
  set text [string replace $text $first $last [join $kept ", "]]

  set declaration [format {\moutput(\s+\[[^]]*\])?\s+%s\s*;} $port]
  if {![regsub $declaration $text "wire\\1 $port;" text]} {
    error "no output $port in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel

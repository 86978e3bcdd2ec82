# Copy of a netlist with some output ports turned into inner wires
# usage: tclsh strip_ports.tcl IN.v OUT.v PORT...

lassign $argv source target
set ports [lrange $argv 2 end]
set file [open $source]
set text [read $file]
close $file

foreach port $ports {
  # port list of the module header
  regsub -all "(\\(|,)(\\s*)[string map {[ \\[ ] \\]} $port](\\s*)(,|\\))" $text {\1\2\3\4} text
  regsub -all {\(\s*,} $text "(" text
  regsub -all {,(\s*),} $text {,\1} text
  regsub -all {,(\s*)\)} $text {\1)} text
  # declaration
  regsub -all "output(\\s+\\\[\[0-9:\]+\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;" $text {wire\1 PORTNAME;} text
  set text [string map [list PORTNAME $port] $text]
}

set file [open $target w]
puts -nonewline $file $text
close $file

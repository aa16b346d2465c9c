# Copies a Liberty view without the timing groups of one pin.
lassign $argv source target pin
set input [open $source]
set output [open $target w]
set inside 0
set depth 0
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  }
  if {$depth > 0} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    continue
  }
  if {$inside && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set depth 1
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output
puts "remove_arcs: $removed timing groups of $pin removed"
if {$removed == 0} {
  exit 1
}

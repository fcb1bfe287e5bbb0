# tclsh tools/drop_ports.tcl IN.v OUT.v MODULE PORT..
# turns output ports of one module into plain wires, for an equivalence check without them
lassign $argv source target module
set ports [lrange $argv 3 end]

set handle [open $source]
set text [read $handle]
close $handle

set start [string first "module $module" $text]
if {$start < 0} {
  puts stderr "no module $module in $source"
  exit 1
}
set stop [string first "endmodule" $text $start]
set body [string range $text $start $stop]

foreach port $ports {
  set header [string map [list PORT $port] {([(\s,])PORT\s*([,)])}]
  if {![regsub -- $header $body {\1\2} body]} {
    puts stderr "no port $port in $module"
    exit 1
  }
  regsub -- {\(\s*,} $body "(" body
  regsub -all -- {,(\s*),} $body {,\1} body
  regsub -all -- {,(\s*)\)} $body {\1)} body

  set declaration [string map [list PORT $port] {output(\s+(?:wire\s+)?(?:\[[^\]]*\])?\s*)PORT\s*;}]
  if {![regsub -- $declaration $body "wire\\1$port;" body]} {
    puts stderr "no output declaration of $port in $module"
    exit 1
  }
}

set handle [open $target w]
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$stop + 1}] end]
close $handle

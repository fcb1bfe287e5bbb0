# tclsh count_cells.tcl NETLIST TOP LEF..
# cells, flops, area and SLVT share of a flat netlist, by unit (the first level of an instance
# name, copies of a generate loop together)
lassign $argv netlist top
set lefs [lrange $argv 2 end]

set area [dict create]
foreach lef $lefs {
  set handle [open $lef]
  set macro ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set area $macro [expr {$width * $height}]
    }
  }
  close $handle
}

set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first "module $top" $text]
set stop [string first "endmodule" $text $start]

set units [dict create]
proc add {unit key value} {
  global units
  dict set units $unit $key [expr {([dict exists $units $unit $key] ? [dict get $units $unit $key] : 0) + $value}]
}
foreach line [split [string range $text $start $stop] "\n"] {
  if {![regexp {^\s*(\S+)\s+(\\\S+|[\w.$\[\]]+)\s*\(} $line -> cell name]} {
    continue
  }
  if {![dict exists $area $cell]} {
    continue
  }
  set name [string trimleft $name "\\"]
  set unit [expr {[string first . $name] > 0 ? [regsub {\[\d+\]$} [lindex [split $name .] 0] ""] : "(top)"}]
  foreach key [list $unit total] {
    if {[regexp {^(fake|qpc_)} $cell]} {
      add $key macros 1
      add $key macro_area [dict get $area $cell]
      continue
    }
    add $key cells 1
    add $key area [dict get $area $cell]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
      add $key flops 1
    }
    if {[regexp {_SL$} $cell]} {
      add $key slvt 1
    }
  }
}

puts [format "%-24s %8s %7s %10s %6s %7s" unit cells flops "area um2" macros SLVT]
foreach unit [concat [lsort [lsearch -all -inline -not -exact [dict keys $units] total]] total] {
  set row [dict merge {cells 0 flops 0 area 0 macros 0 slvt 0} [dict get $units $unit]]
  puts [format "%-24s %8d %7d %10.1f %6d %6.1f%%" $unit [dict get $row cells] [dict get $row flops] \
    [dict get $row area] [dict get $row macros] [expr {100.0 * [dict get $row slvt] / max(1, [dict get $row cells])}]]
}

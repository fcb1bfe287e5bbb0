# usage: tclsh summary.tcl LEVEL FOLDER CORNER..., corners from slow to fast

lassign $argv level folder
set corners [lrange $argv 2 end]

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# abstract

set width 0
set height 0
set pins {}
set blockages {}
set pin ""
set in_blockage 0
set layer ""
foreach line [split [read_file $folder/$level.lef] "\n"] {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    continue
  }
  if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin {use SIGNAL direction "" shapes {}}
  } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$line eq "OBS"} {
    set in_blockage 1
  } elseif {$in_blockage && $line eq "END"} {
    set in_blockage 0
  } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$in_blockage && $layer ni $blockages} {
      lappend blockages $layer
    }
  } elseif {$pin ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict with pins $pin {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
  }
}
if {$width == 0 || ![dict size $pins]} {
  puts stderr "summary: $folder/$level.lef has no size or no pins"
  exit 1
}

# signal pins by edge, with the stretch of the edge they take, from the low end
set edges {}
set supplies {}
foreach {name info} $pins {
  set shapes [dict get $info shapes]
  if {[dict get $info use] in {POWER GROUND}} {
    foreach shape $shapes {
      dict lappend supplies "$name [lindex $shape 0]" $shape
    }
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$y1 == $height} {
    set edge north
    set along [list $x0 $x1]
  } elseif {$y0 == 0} {
    set edge south
    set along [list $x0 $x1]
  } elseif {$x0 == 0} {
    set edge west
    set along [list $y0 $y1]
  } elseif {$x1 == $width} {
    set edge east
    set along [list $y0 $y1]
  } else {
    set edge inside
    set along [list 0 0]
  }
  dict lappend edges $edge [list $name [dict get $info direction] $layer {*}$along]
}

set rows {}
foreach edge {north south west east inside} {
  if {![dict exists $edges $edge]} {
    continue
  }
  set inputs 0
  set outputs 0
  set layers {}
  set low ""
  set high ""
  foreach pin [dict get $edges $edge] {
    lassign $pin name direction layer from to
    if {$direction eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
    if {$layer ni $layers} {
      lappend layers $layer
    }
    set low [expr {$low eq "" ? $from : min($low, $from)}]
    set high [expr {$high eq "" ? $to : max($high, $to)}]
  }
  lappend rows [list $edge $inputs $outputs [join [lsort $layers] ", "] [format "%.3f to %.3f" $low $high]]
}

puts "$level abstract"
puts [string repeat = [string length "$level abstract"]]
puts ""
puts "The abstract $level.lef is [format %.3f $width] x [format %.3f $height] um, with [dict size $pins] pins."
puts ""
puts [table {Edge Inputs Outputs Layers {Stretch (um)}} $rows]
puts ""

set rows {}
foreach key [lsort [dict keys $supplies]] {
  lassign $key name layer
  set shapes [dict get $supplies $key]
  lappend rows [list $name $layer [llength $shapes]]
}
puts [table {Supply Layer Shapes} $rows]
puts ""
puts "Obstructions cover the layers [join $blockages {, }]."
puts ""

# clock-to-output as the first entry (no clock slew, least load) of each output's late rising-edge
# arc, the early arcs being the groups with an sdf_cond

proc clock_to_output {path} {
  set values {}
  set pin ""
  set direction ""
  set rising 0
  set early 0
  set take 0
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set rising 0
      set early 0
    } elseif {[regexp {timing_type\s*:\s*rising_edge} $line]} {
      set rising 1
    } elseif {[regexp {^\s*sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_rise\(} $line]} {
      set take [expr {$direction eq "output" && $rising && !$early}]
    } elseif {$take && [regexp {values\("\s*([-0-9.eE]+)} $line -> value]} {
      dict set values $pin $value
      set take 0
    }
  }
  return $values
}

set rows {}
set previous ""
set failed 0
foreach corner $corners {
  set values [dict values [clock_to_output $folder/${level}_$corner.lib]]
  if {![llength $values]} {
    puts stderr "summary: ${level}_$corner.lib has no clock-to-output arc"
    exit 1
  }
  set worst [tcl::mathfunc::max {*}$values]
  set least [tcl::mathfunc::min {*}$values]
  lappend rows [list $corner [llength $values] [format %.1f $least] [format %.1f $worst]]
  if {$previous ne "" && $worst >= $previous} {
    puts stderr "summary: the $corner view's clock-to-output ([format %.1f $worst] ps) is not below the corner before it ([format %.1f $previous] ps)"
    set failed 1
  }
  set previous $worst
}
puts "Clock-to-output of the timing views (ps), rising clock, no clock slew and least load:"
puts ""
puts [table {Corner Outputs Least Worst} $rows]
exit $failed

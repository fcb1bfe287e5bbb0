# The patch of an ECO stage as eco_patch.py or spare_patch.py writes it, read into lists, and
# the lookups that both stages use on the routed database. Sourced after the database is read.
set patch_flops {}
set patch_cells {}
set patch_connects {}
set patch_ports {}
set patch_removes {}
proc eco_flop {name master data pins} {
  lappend ::patch_flops [list $name $master $data $pins]
}
proc eco_cell {name master family pins} {
  lappend ::patch_cells [list $name $master $family $pins]
}
proc eco_connect {inst pin net} {
  lappend ::patch_connects [list $inst $pin $net]
}
proc eco_port {port net} {
  lappend ::patch_ports [list $port $net]
}
proc eco_remove {inst} {
  lappend ::patch_removes $inst
}
source [flow_env ECO_EDITS]

set net_alias [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "the patch names $name, which the base lacks"
  }
  return $inst
}

# a net of the patch, through the aliases that the stage sets, made if the base lacks it
proc find_net {name} {
  if {[dict exists $::net_alias $name]} {
    return [dict get $::net_alias $name]
  }
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The wires of each named net whose pins changed go, for the router to lay again, and a net
# left with no pin is deleted; gives the number of nets to route again.
proc clear_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

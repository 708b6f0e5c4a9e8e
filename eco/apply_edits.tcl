source flow/common.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set report [open $build_dir/reports/apply_edits.txt w]
set started [clock seconds]

proc note {line} {
  global report
  puts $report $line
  puts $line
  flush $report
}

read_db $::env(START_LAYOUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# incremental global route
# The router keeps the stored guides and routes only the nets that the edits touch.
global_route -start_incremental

# netlist edits
set touched_nets {}
set added {}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc add_cell {name master_name connections} {
  global block touched_nets added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $term connect [net_named $net_name]
    lappend touched_nets $net_name
  }
  lappend added $inst
}

proc reconnect {inst_name pin net_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set term [$inst findITerm $pin]
  lappend touched_nets [[$term getNet] getName] $net_name
  $term disconnect
  $term connect [net_named $net_name]
}

proc remove_cell {inst_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

source $::env(EDITS)
global_connect

# nets left without a pin go
set touched_nets [lsort -unique $touched_nets]
set kept {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $name
  }
}
set touched_nets $kept
note "cells added: [llength $added]; nets touched: [llength $touched_nets]"

# places of the added cells
# Each added cell starts at the mean of the placed pins on its nets, in the order of the edits, so that
# a cone follows its inputs.
foreach inst $added {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

# room for the added cells
# Fillers and decaps within a few microns of each added cell, in its row and the rows beside it, give
# way. The repair stage fills the rows again.
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend windows $neighbour [list [expr {$x - $reach}] [expr {$x + [[$inst getMaster] getWidth] + $reach}]]
  }
}
set removed_spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  if {![dict exists $windows $row]} continue
  set right [expr {$x + [$master getWidth]}]
  foreach window [dict get $windows $row] {
    if {$right > [lindex $window 0] && $x < [lindex $window 1]} {
      odb::dbInst_destroy $inst
      incr removed_spacers
      break
    }
  }
}
note "fillers and decaps removed for room: $removed_spacers"

# legalization
# Every cell of the start layout is locked, so that only the added cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  note "  [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}

# wires of the touched nets
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets rerouted: [llength $touched_nets]: [join $touched_nets {, }]"
global_route -end_incremental

# detailed route of the touched nets
set routing [clock seconds]
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/apply_edits_drc.rpt -verbose 1
set_thread_count $threads
note "router violations: [drt::detailed_route_num_drvs]"
note "detailed route: [expr {[clock seconds] - $routing}] s at $route_threads threads"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

write_db $build_dir/routed.odb
note "apply edits: [expr {[clock seconds] - $started}] s"
close $report

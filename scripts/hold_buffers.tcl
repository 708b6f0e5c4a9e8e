source flow/common.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/hold_buffers.txt"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : ""}]
if {$limit ne "" && ![string is digit -strict $limit]} {
  error "hold_buffers: LIMIT must be a whole number, not '$limit'"
}
file delete $report_file
if {![file isfile $layout]} {
  error "hold_buffers: no layout $layout"
}
read_db $layout
set block [ord::get_db_block]

# instance names
# Each instance is known by the name that the step which made it gives. Hold buffers are the resizer's
# hold repair, hold<n> in the tree, shift hold and global route stages, and the ECO stage's own delay
# buffers, eco_hold_<n> at sign-off's hold misses and scan_in_delay_<chain>_<stage> behind the scan
# input buffers. Masters do not tell them apart, since synthesis uses the same BUFx2 for a few cells of
# its own. Every other family is counted and left out. A name that no rule knows stops the census, since
# it could be a hold buffer under a name not listed here.
set families {
  hold {^hold[0-9]+$}                          "hold repair, hold<n>"
  hold {^eco_hold_[0-9]+$}                     "ECO hold buffers, eco_hold_<n>"
  hold {^scan_in_delay_[0-9]+_[0-9]+$}         "ECO scan input delays, scan_in_delay_<chain>_<n>"
  clock {^clkbuf_\S+$}                         "clock tree buffers"
  clock {^clkload[0-9]+$}                      "clock tree dummy loads"
  clock {^delaybuf_[0-9]+_\S+$}                "clock tree delay buffers"
  clock {^clock_delay[0-9]*$}                  "macro clock lead buffers"
  clock {^macro_clock_root$}                   "macro clock branch root"
  port {^(input|output)[0-9]+$}                "port buffers"
  port {^scan_(in|out)_buffer_[0-9]+$}         "scan port buffers"
  lockup {^scan_lockup_to_(ring|core)_[0-9]+$} "scan lock-up latches"
  repair {^place[0-9]+$}                       "electrical repair in placement"
  repair {^(wire|load_slew|max_cap|fanout)[0-9]+$} "electrical repair"
  repair {^(rebuffer|split|clone|gate_clone)[0-9]+$} "setup repair"
  tie {^tie_[0-9]+$}                           "ECO tie cells"
  netlist {^_[0-9]+_$}                         "synthesized logic"
  netlist {^eco_cell_[0-9]+$}                  "ECO logic from a patched netlist, eco_cell_<n>"
  netlist {^(u_[0-9a-z_]+|bank\\?\[[0-9]+\\?\])\.} "synthesized registers, clock gates and macros"
  physical {^(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_\w+$} "end caps and taps"
  physical {^FILLER_\S+$}                      "fillers"
}

set cells 0
set unknown {}
set odd {}
set family_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set physical [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}]
  if {!$physical && ![$master isBlock]} {
    incr cells
  }
  set name [$inst getName]
  set found ""
  foreach {family pattern description} $families {
    if {[regexp $pattern $name]} {
      set found $family
      dict incr family_counts $description
      break
    }
  }
  if {$found eq ""} {
    lappend unknown "$name ($master_name)"
  } elseif {$physical != ($found eq "physical")} {
    lappend odd "$name ($master_name)"
  } elseif {$found eq "hold"} {
    if {![regexp {^(BUF|HB)} $master_name] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      lappend odd "$name ($master_name)"
    }
    set hold($name) $inst
  }
}
if {[llength $unknown]} {
  error "hold_buffers: instance names of no known family: [llength $unknown], such as [join [lrange $unknown 0 9] {, }]"
}
if {[llength $odd]} {
  error "hold_buffers: instance names that do not fit their masters: [llength $odd], such as [join [lrange $odd 0 9] {, }]"
}
if {!$cells} {
  error "hold_buffers: $layout holds no standard cells"
}

# load pins
# Scan inputs, lock-up latch inputs, flop data inputs, clock gate enables and macro inputs have a class
# each. Any other pin is named by its master and pin.
proc load_class {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {[string match fakeram* $master]} {
    return "macro input"
  } elseif {[string match SDF* $master] && $pin eq "SI"} {
    return "scan input (SI)"
  } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
    return "lock-up latch input (D)"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && $pin eq "D"} {
    return "flop data input (D)"
  } elseif {[string match ICG* $master] && $pin in {ENA SE}} {
    return "clock gate enable (ENA, SE)"
  }
  return "other $master/$pin"
}

# destinations of each hold buffer
# The output is followed through further hold buffers to the first pins of other cells, and to ports.
proc destinations {inst} {
  global hold reached
  set name [$inst getName]
  if {[info exists reached($name)]} {
    return $reached($name)
  }
  set reached($name) {}
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        dict set found "output port" 1
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[info exists hold([$load getName])]} {
        foreach class [destinations $load] {
          dict set found $class 1
        }
      } else {
        dict set found [load_class $term] 1
      }
    }
  }
  if {![dict size $found]} {
    dict set found "no load" 1
  }
  set reached($name) [dict keys $found]
  return $reached($name)
}

set class_order {"scan input (SI)" "lock-up latch input (D)" "flop data input (D)" "clock gate enable (ENA, SE)" "macro input" "output port" "no load"}
set single {}
set mixed {}
set mixed_count 0
set others {}
set masters {}
foreach name [array names hold] {
  dict incr masters [[$hold($name) getMaster] getName]
  set classes [destinations $hold($name)]
  foreach class $classes {
    if {[string match "other *" $class]} {
      dict incr others [string range $class 6 end]
    }
  }
  set kinds [lsort -unique [lmap class $classes {expr {[string match "other *" $class] ? "other" : $class}}]]
  if {[llength $kinds] == 1} {
    dict incr single [lindex $kinds 0]
  } else {
    incr mixed_count
    foreach kind $kinds {
      dict incr mixed $kind
    }
  }
}

# scan links
# A link ends at the scan input of a scan register or at a lock-up latch's data input, and is traced
# back through buffers and inverters to the register, latch or port that launches it. Hold buffers count
# wherever they stand on the way, also behind a repair buffer.
proc launch {term} {
  global hold
  set count 0
  set net [$term getNet]
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list "no net" $count]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list "input port" $count]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "no driver" $count]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[info exists hold([$inst getName])]} {
      incr count
      set ::link_buffers([$inst getName]) 1
    } elseif {![regexp {^(BUF|INV|HB)} $master] || [$inst findITerm A] eq "NULL"} {
      return [list "$master/[[$driver getMTerm] getName]" $count]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "a loop of buffers" $count]
}

set links 0
set depths {0 0 1 0 2 0 3 0}
set deepest 0
set launchers {}
set unlaunched {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set term [$inst findITerm SI]
  } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
    set term [$inst findITerm D]
  } else {
    continue
  }
  if {$term eq "NULL"} continue
  incr links
  lassign [launch $term] launcher count
  if {![regexp {^(SDF[^/]*/QN?|DLL[^/]*/Q|input port)$} $launcher]} {
    lappend unlaunched "[$inst getName] ($launcher)"
  }
  regsub {_ASAP7_75t_[A-Z]+/} $launcher { } launcher
  dict incr launchers $launcher
  dict incr depths [expr {min($count, 3)}]
  set deepest [expr {max($deepest, $count)}]
}
if {!$links} {
  error "hold_buffers: $layout has no scan links"
}
if {[llength $unlaunched]} {
  error "hold_buffers: scan links traced back to no register, latch or port: [llength $unlaunched], such as [join [lrange $unlaunched 0 9] {, }]"
}

# report
proc thousands {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}
proc share {part whole} {
  format "%.1f%%" [expr {$whole ? 100.0 * $part / $whole : 0}]
}
set total [array size hold]
set lines {}
lappend lines "hold buffers in $layout"
lappend lines ""
lappend lines [format "%-58s %8s" "standard cells, without macros, fillers, taps and end caps" [thousands $cells]]
lappend lines [format "%-58s %8s %7s" "hold buffers" [thousands $total] [share $total $cells]]
lappend lines ""
lappend lines "instances by the step that named them"
foreach {family pattern description} $families {
  if {[dict exists $family_counts $description]} {
    lappend lines [format "  %-56s %8s" $description [thousands [dict get $family_counts $description]]]
  }
}
lappend lines ""
lappend lines "hold buffers by what they drive"
lappend lines "  Each buffer is followed through the hold buffers after it to the pins of other cells and to ports."
lappend lines "  A buffer whose pins are all of one class counts in that class. A buffer whose pins fall in several"
lappend lines "  classes counts once on the mixed line, and once in each of its classes on the lines below that."
foreach class [concat $class_order other] {
  if {[dict exists $single $class]} {
    lappend lines [format "  %-56s %8s %7s" $class [thousands [dict get $single $class]] [share [dict get $single $class] $total]]
  }
}
lappend lines [format "  %-56s %8s %7s" mixed [thousands $mixed_count] [share $mixed_count $total]]
foreach class [concat $class_order other] {
  if {[dict exists $mixed $class]} {
    lappend lines [format "    %-54s %8s" "reaching $class" [thousands [dict get $mixed $class]]]
  }
}
if {[dict size $others]} {
  lappend lines "  other pins reached, by master and pin (buffers)"
  dict for {pin number} [lsort -stride 2 -index 1 -integer -decreasing $others] {
    lappend lines [format "    %-54s %8s" $pin [thousands $number]]
  }
}
lappend lines ""
lappend lines "scan links, from the launching register, latch or port to a scan input or lock-up latch input"
lappend lines [format "  %-56s %8s" links [thousands $links]]
foreach {depth label} {0 "without a hold buffer" 1 "with one hold buffer" 2 "with two hold buffers" 3 "with three or more hold buffers"} {
  lappend lines [format "  %-56s %8s %7s" $label [thousands [dict get $depths $depth]] [share [dict get $depths $depth] $links]]
}
lappend lines [format "  %-56s %8s" "most hold buffers on one link" $deepest]
lappend lines [format "  %-56s %8s" "hold buffers on links, each counted once" [thousands [array size link_buffers]]]
dict for {launcher number} [lsort -stride 2 -index 1 -integer -decreasing $launchers] {
  lappend lines [format "  %-56s %8s" "launched by $launcher" [thousands $number]]
}
lappend lines ""
lappend lines "hold buffer masters"
dict for {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  lappend lines [format "  %-56s %8s" $master [thousands $number]]
}
lappend lines ""
if {$limit eq ""} {
  set verdict "PASS hold buffers [thousands $total], no limit set"
} elseif {$total > $limit} {
  set verdict "FAIL hold buffers [thousands $total] exceed the limit of [thousands $limit]"
} else {
  set verdict "PASS hold buffers [thousands $total] within the limit of [thousands $limit]"
}
lappend lines $verdict

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[string match FAIL* $verdict]} {
  exit 1
}

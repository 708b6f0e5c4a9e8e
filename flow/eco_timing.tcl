# libraries as sign-off reads them
# Sign-off times with its own copies of the sequential libraries, whose clock-gate arcs lose their
# conditions so that a gate held open still passes the clock in shift and bist.
proc signoff_libraries {corner} {
  global signoff_reports macro_libs
  set files {}
  foreach lib [concat [standard_libraries $corner {RVT LVT SLVT}] $macro_libs] {
    if {[string match *_SEQ_* $lib]} {
      set lib $signoff_reports/liberty$lib
    }
    if {![file exists $lib]} {
      error "no library $lib"
    }
    lappend files $lib
  }
  return $files
}

proc read_parasitics {} {
  global signoff_reports signoff_corners
  foreach corner $signoff_corners {
    set spef $signoff_reports/parasitics/$corner.spef
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

# one mode at a time
# OpenSTA's modes crash on input delays with a reference pin, so each mode clears the timer and reads
# the parasitics and its constraints afresh, with every corner loaded. The port delay helper remembers
# referenced inputs across the session and is told that the cleared timer has none.
proc load_mode {mode} {
  global timed_mode
  if {[info exists timed_mode]} {
    sta::clear_sta
  }
  set timed_mode $mode
  read_parasitics
  set ::clock_tree_built 1
  set ::clock_arrival::referenced {}
  read_constraints constraints/$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The port delays asked the timer for clock arrivals, after which a load set in the constraints is
  # timed wrongly until the parasitics are read again.
  read_parasitics
}

# slack in ps at a pin, empty where no path is constrained
proc pin_slack {pin side corner} {
  set ends [find_timing_paths -to $pin -path_delay $side -scenes [sta::find_scene $corner]]
  if {![llength $ends]} {
    return {}
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc pin_slacks {pin side} {
  global signoff_corners
  set slacks {}
  foreach corner $signoff_corners {
    dict set slacks $corner [pin_slack $pin $side $corner]
  }
  return $slacks
}

proc lowest {slacks} {
  set values [lmap value [dict values $slacks] {expr {$value eq "" ? [continue] : $value}}]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc slack_text {slacks} {
  join [lmap {corner value} $slacks {expr {$value eq "" ? "$corner -" : [format "%s %.1f" $corner $value]}}] ", "
}

# worst and total negative slack of every corner, in ps
proc design_slacks {} {
  global signoff_corners
  set result {}
  foreach corner $signoff_corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set result $corner $side [list [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  return $result
}

# A trial may not deepen the worst or total negative slack of any corner on either side.
proc no_worse {before after} {
  dict for {corner sides} $before {
    dict for {side values} $sides {
      lassign $values worst total
      lassign [dict get $after $corner $side] new_worst new_total
      if {$new_total < $total - 0.05 || ($new_worst < 0 && $new_worst < $worst - 0.05)} {
        return 0
      }
    }
  }
  return 1
}

proc sta_name {name} {
  string map {\\ {}} $name
}

proc find_sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the sign-off reports name the pin $name, which the database lacks"
  }
  return $pin
}

# delay buffers at a load pin
# The buffer goes in between the pin and its net, beside the pin's cell, and legalization moves it.
proc insert_delay {iterm master name} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  set net [$iterm getNet]
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_delay {iterm buffer} {
  set net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# faster masters of a cell
# A stronger drive of the same function, or the same drive in a lower threshold voltage, as the
# kit names them. Masters that the flow keeps out are left out here too.
proc faster_masters {master} {
  global dont_use
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function drive suffix flavor]} {
    return {}
  }
  set speed {R 0 L 1 SL 2}
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$other eq $master || ![regexp "^${function}x(\[0-9\]+)(f?)_ASAP7_75t_(R|L|SL)\$" $name -> other_drive other_suffix other_flavor]} continue
      if {$other_drive < $drive || [dict get $speed $other_flavor] < [dict get $speed $flavor]} continue
      if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} continue
      if {[llength [lmap pattern $dont_use {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      lappend found $other
    }
  }
  return $found
}

# logic cells and their SLVT share, counted as the floorplan check counts them
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# cells of a data path
# The timer's path runs from the endpoint back through the launch clock. The data path ends at the first
# clock pin or port, and only its combinational cells may change.
proc path_cells {pin side corner} {
  set ends [find_timing_paths -to $pin -path_delay $side -scenes [sta::find_scene $corner]]
  if {![llength $ends]} {
    return {}
  }
  set cells {}
  foreach step [lrange [[[lindex $ends 0] path] pins] 1 end] {
    if {[$step is_top_level_port] || [sta::is_clock $step]} break
    set cell [[$step instance] liberty_cell]
    set inst [sta::sta_to_db_inst [$step instance]]
    if {$cell eq "NULL" || [[$inst getMaster] isBlock] || $inst in $cells} continue
    set roles [lmap arcs [$cell timing_arc_sets] {$arcs role}]
    if {[lsearch -regexp $roles {Clk to Q|En to Q|setup|hold}] >= 0} continue
    lappend cells $inst
  }
  return $cells
}

# half the perimeter of a net's pins, in microns
proc net_span {net} {
  set boxes [concat [lmap term [$net getITerms] {[$term getInst] getBBox}] [lmap term [$net getBTerms] {$term getBBox}]]
  set xs [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]
  set ys [concat [lmap box $boxes {$box yMin}] [lmap box $boxes {$box yMax}]]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc wire_beyond {inst limit} {
  set length 0.0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set length [expr {$length + max(0.0, [net_span $net] - $limit)}]
    }
  }
  return $length
}

source flow/common.tcl
set_thread_count $threads
source /opt/signoff/sdc.tcl
source flow/eco_timing.tcl
file mkdir $build_dir/reports $build_dir/final
set report [open $build_dir/reports/eco.txt w]
set started [clock seconds]

proc note {line} {
  global report
  puts $report $line
  puts $line
  flush $report
}

# sign-off's reports on the routed database
# A missing report, an unfinished run or a line that cannot be read stops the stage.
set signoff_reports [expr {[info exists ::env(SIGNOFF_ROUTED)] ? $::env(SIGNOFF_ROUTED) : "$build_dir/signoff_routed"}]
set signoff_corners {SS TT FF}
set violations $build_dir/reports/eco_violations.tsv
# Endpoints below the margins are listed, not only the misses, so that the release does not rest on one
# run's luck. Three runs of the first release's flow have differed by up to 2.2 ps of setup and 0.5 ps
# of hold at sign-off, and the margins are at least twice that.
set list_setup_margin 5.0
set list_hold_margin 2.0
exec python3 scripts/eco_violations.py --reports $signoff_reports --modes {*}$report_modes \
  --corners {*}$signoff_corners --setup-margin [expr {$list_setup_margin / 1000}] \
  --hold-margin [expr {$list_hold_margin / 1000}] --output $violations
set misses {}
set printed {}
set signoff_slacks {}
set channel [open $violations]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  lassign $fields kind mode corner side
  switch $kind {
    worst {dict set signoff_worst $mode $corner $side [lrange $fields 4 5]}
    miss {dict lappend misses $mode [list $corner $side {*}[lrange $fields 4 end]]}
    path {dict set printed $mode $corner $side [lindex $fields 5] [concat [lindex $fields 4] [lrange $fields 7 end]]}
    slack {dict set signoff_slacks [lindex $fields 5] $mode $corner $side [lindex $fields 4]}
    default {error "$violations: unknown row $kind"}
  }
}
close $channel
note "sign-off reports: $signoff_reports"
note "sign-off slack on the routed database (ps, endpoints below the margins)"
foreach mode $report_modes {
  foreach corner $signoff_corners {
    lassign [dict get $signoff_worst $mode $corner max] setup setup_misses
    lassign [dict get $signoff_worst $mode $corner min] hold hold_misses
    note [format "  %-5s %-2s setup %8.1f (%d), hold %8.1f (%d)" $mode $corner [expr {$setup * 1000}] $setup_misses \
      [expr {$hold * 1000}] $hold_misses]
  }
}

# sign-off's corners
suppress_message STA 1212
define_corners {*}$signoff_corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $signoff_corners {
  foreach lib [signoff_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/routed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# names of the scan stage's port buffers
# A bare name with an index, such as scan_in_buffer[2], reads back from SPEF as a bus bit, so sign-off
# found neither the buffers nor their nets in the extraction. They take underscores instead.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^([A-Za-z_]+)\[([0-9]+)\]$} [$inst getName] -> base index]} {
    $inst rename ${base}_$index
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [regexp {^([A-Za-z_]+)\[([0-9]+)\]$} [$net getName] -> base index]} {
    $net rename ${base}_$index
    incr renamed
  }
}
note "renamed instances and nets: $renamed"

# connections and placements before the edits
proc connections {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set result [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
  }
  return $result
}
proc placement {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc placements {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [placement $inst]
  }
  return $result
}
proc changed {inst} {
  global cells_before
  set name [$inst getName]
  expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [placement $inst]}
}
set nets_before [connections]
set cells_before [placements]

# incremental global route
# The global router starts from the stored guides and follows the edits, so that only the changed nets
# get new guides. Without it the first edit stops the run in its database callback, and a fresh global
# route left the detailed router with wires outside their guides (1.9 million markers, then a crash).
global_route -start_incremental

# tie cells
# One tie cell held the constant inputs of 26 registers in the gradient unit and the quantizer, and its
# net broke the slew limit. Each load gets a tie cell of its own beside it. The resizer's
# repair_tie_fanout stopped in the placer here (signal 8), so the cells are made directly.
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set net [$output getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  foreach load [lrange $loads 1 end] {
    set tie [odb::dbInst_create $block [$inst getMaster] tie_[incr ties]]
    set tie_net [odb::dbNet_create $block tie_net_$ties]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    $load disconnect
    $load connect $tie_net
    $tie setLocation {*}[[$load getInst] getLocation]
    $tie setPlacementStatus PLACED
  }
}
note "tie cells added: $ties"

# scan input hold
# Sign-off found the scan inputs up to 33.8 ps short of hold at SS, where an input buffer drives the first
# flop of a chain over a short wire. Three buffers follow the input buffer of each chain whose scan input
# starts a hold miss in sign-off's reports, beside its first load.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set short_chains {}
dict for {mode rows} $misses {
  foreach row $rows {
    if {[lindex $row 1] eq "min" && [regexp {^scan_in\[([0-9]+)\]$} [lindex $row 5] -> chain] && $chain ni $short_chains} {
      lappend short_chains $chain
    }
  }
}
set short_chains [lsort -integer $short_chains]
set delays 0
foreach chain $short_chains {
  set input_buffer [$block findInst scan_in_buffer_$chain]
  if {$input_buffer eq "NULL"} {
    error "no input buffer scan_in_buffer_$chain for the port scan_in\[$chain\]"
  }
  set net [[$input_buffer findITerm Y] getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set location [[[lindex $loads 0] getInst] getLocation]
  for {set stage 0} {$stage < 3} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master scan_in_delay_${chain}_$stage]
    set output [odb::dbNet_create $block scan_in_delayed_${chain}_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net $output
    incr delays
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}
note "scan input delay buffers: $delays, on the chains whose scan input misses hold in the reports: [join $short_chains {, }]"

# timing repair, one mode at a time
# Each endpoint that misses in sign-off's reports is timed again with sign-off's parasitics and
# libraries, all three corners loaded, after the edits so far. Hold gets delay buffers at the endpoint
# until the pin has the margin at every corner, as long as its setup keeps the margin in every mode.
# Setup gets the faster master of one cell of the path at a time, the one that gains most without
# deepening any corner's worst or total negative slack. New nets carry no parasitics, and a net that
# lost a pin keeps sign-off's network for it, until the next extraction.
# A changed cell's nets are routed again and may come back slower than the gain. A port buffer resized
# on its 90 um net lost 12 ps in that wire, and two buffers resized on nets of a few microns lost 2 to
# 3 ps in each, where the timer had seen gains of 6 and 1.7 ps. So setup takes a master only for a gain
# of 3 ps a rerouted net, plus 0.15 ps for each micron of its nets' spans beyond 10 um, beyond the
# endpoint's need. Leaving the cells on longer nets alone left a placement buffer of 18 loads at 169 ps
# on a path 1.2 ps short of the margin.
set hold_margin 5.0
set setup_margin 5.0
set short_net 10.0
set reroute_allowance 3.0
set wire_allowance 0.15
set most_buffers 6
set most_swaps 6
set slvt_cap_cells [expr {int($slvt_cap * [lindex [slvt_count] 0])}]
set slvt_cells [lindex [slvt_count] 1]
set hold_buffers 0
set swaps 0
foreach mode $report_modes {
  if {![dict exists $misses $mode]} {
    note "mode $mode: no misses in the reports"
    continue
  }
  set loading [clock seconds]
  load_mode $mode
  note "mode $mode: timed in [expr {[clock seconds] - $loading}] s"

  # comparison with sign-off
  # Printed paths whose cells and nets the edits left alone, at each corner.
  set changed_nets {}
  dict for {name terms} [connections] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
      dict set changed_nets $name 1
    }
  }
  set differences {}
  dict for {corner sides} [dict get $printed $mode] {
    dict for {side ends} $sides {
      dict for {name path} $ends {
        set touched 0
        foreach step [lrange $path 1 end] {
          set step_pin [sta::find_pin [lindex $step 0]]
          if {$step_pin eq "NULL"} {
            set touched 1
          } elseif {![$step_pin is_top_level_port]} {
            set term [sta::sta_to_db_pin $step_pin]
            if {[changed [$term getInst]] || ([$term getNet] ne "NULL" && [dict exists $changed_nets [[$term getNet] getName]])} {
              set touched 1
            }
          }
        }
        if {$touched} continue
        set own [pin_slack [find_sta_pin $name] $side $corner]
        if {$own eq ""} continue
        lappend differences [expr {$own - 1000 * [lindex $path 0]}]
      }
    }
  }
  if {![llength $differences]} {
    error "no unchanged printed path to compare with sign-off in $mode"
  }
  note [format "  own timing against sign-off on %d unchanged printed paths: %.2f to %+.2f ps, mean %+.2f ps" \
    [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]

  set setup_ends {}
  set hold_ends {}
  foreach row [lsort -real -index 3 [dict get $misses $mode]] {
    lassign $row corner side role slack name
    set list [expr {$side eq "max" ? "setup_ends" : "hold_ends"}]
    if {![dict exists [set $list] $name]} {
      dict set $list $name [list $corner [expr {1000 * $slack}]]
    }
  }

  # setup
  dict for {name miss} $setup_ends {
    lassign $miss corner signoff_slack
    set pin [find_sta_pin $name]
    set before [pin_slacks $pin max]
    set current [lowest $before]
    if {$current >= $setup_margin} {
      note [format "  setup %s: sign-off %.1f ps at %s; met in own timing after earlier edits (%s)" $name \
        $signoff_slack $corner [slack_text $before]]
      continue
    }
    set edits {}
    set long {}
    while {$current < $setup_margin && [llength $edits] < $most_swaps} {
      set trials {}
      foreach inst [path_cells $pin max $corner] {
        set wire [wire_beyond $inst $short_net]
        if {$wire > 0} {
          dict set long [sta_name [$inst getName]] 1
        }
        set master [$inst getMaster]
        set rerouted [llength [lmap term [$inst getITerms] {expr {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND} ? 1 : [continue]}}]]
        set allowance [expr {$reroute_allowance * $rerouted + $wire_allowance * $wire}]
        foreach faster [faster_masters $master] {
          if {[string match *_SL [$faster getName]] && ![string match *_SL [$master getName]] && $slvt_cells >= $slvt_cap_cells} continue
          $inst swapMaster $faster
          set gain [expr {[lowest [pin_slacks $pin max]] - $current - $allowance}]
          $inst swapMaster $master
          if {$gain > 0.1} {
            lappend trials [list $gain $inst $faster]
          }
        }
      }
      # Within half a picosecond of the best gain, the narrowest master goes first.
      set trials [lsort -real -decreasing -index 0 $trials]
      set near [lmap trial $trials {expr {[lindex $trial 0] >= [lindex $trials 0 0] - 0.5 ? $trial : [continue]}}]
      set near [lsort -command {apply {{a b} {expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $near]
      set chosen {}
      set design_before [design_slacks]
      foreach trial [concat $near $trials] {
        lassign $trial gain inst faster
        set master [$inst getMaster]
        set trial_masters($inst) [$master getName]
        $inst swapMaster $faster
        if {[no_worse $design_before [design_slacks]]} {
          set chosen $trial
          break
        }
        $inst swapMaster $master
      }
      if {![llength $chosen]} break
      lassign $chosen gain inst faster
      set slvt_cells [lindex [slvt_count] 1]
      lappend edits "[sta_name [$inst getName]] $trial_masters($inst) to [$faster getName]"
      set current [lowest [pin_slacks $pin max]]
      incr swaps
    }
    note [format "  setup %s: sign-off %.1f ps at %s; %s; own %s before, %s after; cells on long nets: %s" \
      $name $signoff_slack $corner [expr {[llength $edits] ? [join $edits {, }] : "no faster master gains enough"}] \
      [slack_text $before] [slack_text [pin_slacks $pin max]] [join [dict keys $long] {, }]]
  }

  # hold
  dict for {name miss} $hold_ends {
    lassign $miss corner signoff_slack
    set pin [find_sta_pin $name]
    set before [pin_slacks $pin min]
    set setup_before [pin_slacks $pin max]
    if {[lowest $before] >= $hold_margin} {
      note [format "  hold %s: sign-off %.1f ps at %s; met in own timing after earlier edits (%s)" $name \
        $signoff_slack $corner [slack_text $before]]
      continue
    }
    if {[$pin is_top_level_port]} {
      note [format "  hold %s: sign-off %.1f ps at %s; a port, left to the flow" $name $signoff_slack $corner]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set added {}
    set limit ""
    while {[lowest [pin_slacks $pin min]] < $hold_margin && [llength $added] < $most_buffers} {
      set buffer [insert_delay $iterm $delay_master eco_hold_[expr {$hold_buffers + 1}]]
      # setup in this mode and, by the same loss, in the others
      set setup_after [pin_slacks $pin max]
      set losses {}
      foreach corner_name $signoff_corners {
        set old [dict get $setup_before $corner_name]
        set new [dict get $setup_after $corner_name]
        if {$old ne "" && $new ne ""} {
          dict set losses $corner_name [expr {$old - $new}]
          if {$new < $setup_margin && $new < $old} {
            set limit "setup $corner_name [format %.1f $new] ps in $mode"
          }
        }
      }
      # A corner that this mode leaves untimed at the pin takes the largest loss seen.
      set largest [expr {[dict size $losses] ? [tcl::mathfunc::max 0 {*}[dict values $losses]] : 0}]
      foreach corner_name $signoff_corners {
        set loss [expr {[dict exists $losses $corner_name] ? [dict get $losses $corner_name] : $largest}]
        foreach other $report_modes {
          if {$other eq $mode || ![dict exists $signoff_slacks $name $other $corner_name max]} continue
          set predicted [expr {1000 * [dict get $signoff_slacks $name $other $corner_name max] - $loss}]
          if {$predicted < $setup_margin} {
            set limit "setup $corner_name [format %.1f $predicted] ps in $other"
          }
        }
      }
      if {$limit ne ""} {
        remove_delay $iterm $buffer
        break
      }
      lappend added [$buffer getName]
      incr hold_buffers
    }
    note [format "  hold %s: sign-off %.1f ps at %s; buffers %d (%s)%s; own hold %s before, %s after; own setup %s before, %s after" \
      $name $signoff_slack $corner [llength $added] [join $added {, }] [expr {$limit eq "" ? "" : ", stopped by $limit"}] \
      [slack_text $before] [slack_text [pin_slacks $pin min]] [slack_text $setup_before] [slack_text [pin_slacks $pin max]]]
  }

  set summary [design_slacks]
  foreach corner $signoff_corners {
    note [format "  own worst in %s after the edits, %s: setup %.1f ps, hold %.1f ps" $mode $corner \
      [lindex [dict get $summary $corner max] 0] [lindex [dict get $summary $corner min] 0]]
  }
}
note "hold buffers added: $hold_buffers; masters changed for setup: $swaps; SLVT cells $slvt_cells of a cap of $slvt_cap_cells"
note "timing repair: [expr {[clock seconds] - $started}] s"

# The timer's parasitics are not needed past this point, and the router wants the memory.
sta::clear_sta

# room for the changed cells
# Where decaps and fillers fill the rows, those within a few microns of each added or resized cell give
# way. Fillers come back last, decaps do not: their first-metal shapes could break spacing beside the
# routed wires.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend windows $neighbour [list [expr {$x - $reach}] [expr {$x + [[$inst getMaster] getWidth] + $reach}]]
  }
}
set removed_decaps 0
set removed_fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  if {![dict exists $windows $row]} continue
  set right [expr {$x + [$master getWidth]}]
  foreach window [dict get $windows $row] {
    if {$right > [lindex $window 0] && $x < [lindex $window 1]} {
      if {[string match DECAP* [$master getName]]} {
        incr removed_decaps
      } else {
        incr removed_fillers
      }
      dict unset cells_before [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
note "room for the changes: $removed_decaps decaps and $removed_fillers fillers removed"

# legalization
# Cells that the edits left alone stay where the router saw them.
set locked {}
foreach inst [$block getInsts] {
  if {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
global_connect

# wires of the changed nets
set changed_cells 0
set changed_nets {}
dict for {name terms} [connections] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    lappend changed_nets $name
  }
}
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$net getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "cells added, resized or moved: $changed_cells"
note "nets rerouted: [llength $changed_nets]"
global_route -end_incremental

# detailed route of the changes
# The router can stop with DRT-1231 at a pin without an access point, on a net that the edits did not
# touch. That net's wires go too, and the route runs again.
set routing [clock seconds]
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/reports/eco_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set blocked {}
  # The router names the pin in either of two forms, with the brackets of the instance name escaped.
  set pattern {(?:No access point for (\S+) \(|Pin (\S+) does not have access point)}
  foreach {match first second} [regexp -all -inline $pattern $output] {
    set name [sta_name [expr {$first ne "" ? $first : $second}]]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$term eq "NULL" && [set found [sta::find_pin $name]] ne "NULL"} {
      set term [sta::sta_to_db_pin $found]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend blocked [[$term getNet] getName]
    }
  }
  if {$attempt == 3 || ![string match *DRT-1231* $output] || ![llength $blocked]} {
    error "detailed route: $message"
  }
  foreach name [lsort -unique $blocked] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "detailed route stopped at pins without access (DRT-1231); nets rerouted as well: [join [lsort -unique $blocked] {, }]"
}
set_thread_count $threads
set violations [drt::detailed_route_num_drvs]
note "router violations: $violations"
note "detailed route: [expr {[clock seconds] - $routing}] s at $route_threads threads"
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.txt]
note "antenna check: $antenna_nets nets in violation"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# filler
filler_placement [lmap tag {L R SL} {string cat FILLER*_ASAP7_75t_$tag}]
global_connect
check_placement -verbose

write_def $build_dir/final/final.def
write_db $build_dir/final/final.odb
note "eco stage: [expr {[clock seconds] - $started}] s"
close $report

source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

# SESSIONS
# Like an ECO pass, the stage extracts its input, works on those parasitics and routes the changes globally,
# routes them in detail in a session of its own (run again on DRT-1231, see flow/recover.sh), and extracts and
# times the result.
set step $::env(RECOVER_STEP)
set input 6_eco3
set name 6_recover
if {$step eq "route"} {
  read_db $build_dir/${name}_grt.odb
} elseif {$step eq "check"} {
  read_db $build_dir/$name.odb
} else {
  read_db $build_dir/$input.odb
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set input_spef $build_dir/${input}_recover.spef

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $input_spef
  exit
}

# Setup WNS at SS with scan_en low, and hold WNS at SS and FF with it free, as one line of the log and as the
# lines of a report that the check session reads back.
proc timing_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set tns [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] / 1000.0}]
  unset_case_analysis [get_ports scan_en]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  return [list $setup $tns $hold_slow $hold_fast]
}
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}
proc report_step {label} {
  lassign [timing_summary] setup tns hold_slow hold_fast
  utl::report [format "Recovery: cells %.1f um2, setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps (SS) and %.1f ps (FF) %s" \
    [cell_area] $setup $tns $hold_slow $hold_fast $label]
}
# The worst slew of any pin at either corner, in ps, and the number of pins over the cells' slew limit.
set recover_slew_max 320 ;# ps, max_transition of the platform's cell pins
proc slew_summary {} {
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::recover_slew_max} {
      incr over
    }
  }
  return [list $worst $over]
}
proc write_summary {file_name} {
  lassign [timing_summary] setup tns hold_slow hold_fast
  lassign [slew_summary] worst_slew slew_over
  set report [open $file_name w]
  puts $report [format "%-34s %10.1f um2" "cell area" [cell_area]]
  puts $report [format "%-34s %10.1f ps" "setup WNS at slow" $setup]
  puts $report [format "%-34s %10.1f ns" "setup TNS at slow" $tns]
  puts $report [format "%-34s %10.1f ps" "hold WNS at slow" $hold_slow]
  puts $report [format "%-34s %10.1f ps" "hold WNS at fast" $hold_fast]
  puts $report [format "%-34s %10.1f ps" "worst slew" $worst_slew]
  puts $report [format "%-34s %10d pins" "pins over the slew limit" $slew_over]
  close $report
}
proc report_value {file label} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$label +(-?\\d+(\\.\\d)?) (ps|ns|um2|pins)\$" $text -> value]} {
    error "Recovery: no '$label' in $file"
  }
  return $value
}

# CHECK (fourth session)
# The result stands if hold at SS and FF stays at or above zero, setup WNS at SS loses at most
# $recover_setup_loss ps against the input, and no more pins are over the slew limit than on the input;
# otherwise the input takes its place.
set recover_setup_loss 5.0 ;# ps
if {$step eq "check"} {
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$name.spef
  read_corners
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
  read_sdc $sdc_file
  write_summary $reports/${name}_check.txt
  set before_setup [report_value $reports/${name}_before.txt "setup WNS at slow"]
  set after_setup [report_value $reports/${name}_check.txt "setup WNS at slow"]
  set hold_floor [expr {min(0.0, [report_value $reports/${name}_before.txt "hold WNS at slow"], \
    [report_value $reports/${name}_before.txt "hold WNS at fast"])}]
  set after_hold [expr {min([report_value $reports/${name}_check.txt "hold WNS at slow"], \
    [report_value $reports/${name}_check.txt "hold WNS at fast"])}]
  set before_over [report_value $reports/${name}_before.txt "pins over the slew limit"]
  set after_over [report_value $reports/${name}_check.txt "pins over the slew limit"]
  set after_slew [report_value $reports/${name}_check.txt "worst slew"]
  set report [open $reports/$name.txt a]
  if {$after_setup < $before_setup - $recover_setup_loss || $after_hold < $hold_floor || $after_over > $before_over} {
    file copy -force $build_dir/$input.odb $build_dir/$name.odb
    utl::report [format "Recovery: dropped, setup %.1f ps, hold %.1f ps, slew %.1f ps and %d pins over its limit after it, setup %.1f ps and %d pins before; %s.odb stands" \
      $after_setup $after_hold $after_slew $after_over $before_setup $before_over $input]
    puts $report [format "%-34s %10s" "result" dropped]
  } else {
    utl::report [format "Recovery: stands, setup %.1f ps, hold %.1f ps, slew %.1f ps and %d pins over its limit after it, setup %.1f ps and %d pins before" \
      $after_setup $after_hold $after_slew $after_over $before_setup $before_over]
    puts $report [format "%-34s %10s" "result" kept]
  }
  close $report
  exit
}

# TIMING ON EXTRACTED PARASITICS
# As in the ECO stage: the Steiner estimate first, the extracted parasitics over it, so that a net that a step
# changes is estimated again and the rest keep their extracted values.
read_corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_signal_wire_rc
set_wire_rc -clock -layer $clock_wire_layer
if {$step eq "repair"} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
  }
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE (third session)
# As in the ECO stage: the pins of each DRT-1231 stop, listed in $reports/${name}_free_pins.txt by
# flow/recover.sh, free every net on their cells, and the last attempt frees every signal net.
if {$step eq "route"} {
  set freed 0
  set pins {}
  set pins_file $reports/${name}_free_pins.txt
  if {[file exists $pins_file]} {
    set file [open $pins_file]
    set pins [lsort -unique [split [string trim [read $file]] \n]]
    close $file
  }
  foreach pin $pins {
    set cell_name [file dirname $pin]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell_name]]
    }
    if {$inst eq "NULL"} {
      error "Recovery: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if {[info exists ::env(RECOVER_FREE_ALL)] && $::env(RECOVER_FREE_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::report "Recovery: [llength $pins] pins listed from earlier stops, $freed more nets lose their wires"
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
  write_db $build_dir/$name.odb
  set drc_count 0
  if {[file exists $reports/${name}_drc.rpt]} {
    set drc_file [open $reports/${name}_drc.rpt]
    set drc_count [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
    close $drc_file
  }
  set report [open $reports/$name.txt a]
  puts $report [format "%-34s %10d" "pins freed after DRT-1231" [llength $pins]]
  puts $report [format "%-34s %10d" "nets freed before detailed route" $freed]
  puts $report [format "%-34s %10d" "router DRC violations" $drc_count]
  close $report
  exit
}

# Pins over a slew, capacitance or fanout limit at either corner, and the report in a file.
proc electrical_violators {file_name} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set channel [open $file_name w]
  puts $channel $text
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
write_summary $reports/${name}_before.txt
report_step "on the input"
set violators_before [llength [electrical_violators $reports/${name}_electrical_before.txt]]

# CELLS AND CONNECTIONS BEFORE THE STAGE
proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_connections $net]
  }
}
# Nets whose wires go even though their pins end as they were (a step undone).
set touched_nets {}

# The timer's pin for a database pin. Database names keep the escapes of some bus bits and not of others.
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach pattern [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    foreach pin [get_pins -quiet $pattern] {
      if {[sta::sta_to_db_pin $pin] eq $iterm} {
        return $pin
      }
    }
  }
  error "Recovery: no timer pin for $name"
}
proc sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {![llength $found]} {
    set found [get_nets -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} [$net getName]]]]
  }
  if {![llength $found]} {
    error "Recovery: net [$net getName] not found in the timer"
  }
  return [lindex $found 0]
}
proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![llength [$net getBTerms]]}]
}

global_route -start_incremental

# LATCH CLOCKS
# A lockup latch opens on the falling clock edge, and through ASAP7's clock buffers at SS the falling edge
# arrives about 65 ps later than the rising one, so a latch on a leaf net would set its clock's skew and latest
# pin alone. Each latch whose clock pin arrives later than every flop of its clock at SS therefore takes its
# clock from the input net of its leaf buffer. The move stands if the latch's arrival comes earlier and hold at
# its D and at the loads of its Q keeps $recover_hold_margin ps at both corners with scan_en free.
set recover_hold_margin 15 ;# ps of hold slack at SS and FF after a change
proc is_latch {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}
proc latch_hold {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pins [list [sta_pin $iterm]]
    if {[$iterm isOutputSignal]} {
      set pins {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend pins [sta_pin $other]
        }
      }
    }
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set latches_moved {}
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] clock_name pins
  set latest_flop 0.0
  set latch_pins {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[is_latch [$inst getMaster]]} {
      lappend latch_pins $pin [dict get $corners slow]
    } else {
      set latest_flop [expr {max($latest_flop, [dict get $corners slow])}]
    }
  }
  foreach {pin arrival} $latch_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {$arrival <= $latest_flop} {
      continue
    }
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || [llength [$parent getBTerms]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    lassign [::clock_arrival::measure $clock] clock_name moved_pins
    set moved [dict get $moved_pins $pin slow]
    set hold [latch_hold $inst]
    if {$moved < $arrival && $hold >= $recover_hold_margin} {
      lappend latches_moved [format "%s: %.1f ps to %.1f ps at SS, latest flop %.1f ps, hold %.1f ps" \
        [$inst getName] [expr {$arrival * 1e12}] [expr {$moved * 1e12}] [expr {$latest_flop * 1e12}] $hold]
      dict set touched_nets [$leaf getName] 1
      dict set touched_nets [$parent getName] 1
    } else {
      $iterm disconnect
      $iterm connect $leaf
      utl::report [format "Recovery: latch %s kept on its leaf: %.1f ps moved, hold %.1f ps" [$inst getName] \
        [expr {$moved * 1e12}] $hold]
    }
  }
}
utl::report "Recovery: [llength $latches_moved] latches clocked from the level above their leaf"
foreach line $latches_moved {
  utl::report "Recovery: latch $line"
}
report_step "after the latch clocks"

# HOLD DELAY CELLS
# Hold is repaired after the tree on the placement estimate, and the routed wires then add delay of their own,
# so some delay cells are no longer needed. A delay cell goes where the hold through it, less its own delay,
# keeps $recover_hold_margin ps at SS and at FF with scan_en free; its driver then drives its loads. Delay cells
# on port nets (the scan inputs) stay. Each removal is timed again on the estimate of the joined net, and
# undone if a load of that net ends under the margin.
proc delay_cell {inst} {
  return [expr {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}
# The earliest arrival of each edge and the least hold slack at each corner, in seconds, from the timer's
# paths at the pin (one for each clock edge and corner). The pin's slack property is read first, since that
# brings the required times up to date.
proc corner_times {pin} {
  get_property $pin slack_min
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        continue
      }
      foreach {key value} [list arrival,$corner,$edge [$path arrival] slack,$corner [$path slack]] {
        if {![dict exists $found $key] || $value < [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
    $paths finish
  }
  return $found
}
# The least, over SS and FF, of the hold slack through the cell's output less the cell's own delay (the
# longer of its two edges), in ps.
proc hold_surplus {inst} {
  set output [corner_times [sta_pin [$inst findITerm Y]]]
  set input [corner_times [sta_pin [$inst findITerm A]]]
  set worst 1e30
  foreach corner {slow fast} {
    set delay 0.0
    foreach edge {rise fall} {
      if {![dict exists $output arrival,$corner,$edge] || ![dict exists $input arrival,$corner,$edge]} {
        return -1e30
      }
      set delay [expr {max($delay, [dict get $output arrival,$corner,$edge] - [dict get $input arrival,$corner,$edge])}]
    }
    if {![dict exists $output slack,$corner]} {
      return -1e30
    }
    set worst [expr {min($worst, ([dict get $output slack,$corner] - $delay) * 1e12)}]
  }
  return $worst
}
proc load_hold {net} {
  set worst 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slack [get_property [sta_pin $iterm] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set candidates {}
foreach inst [$block getInsts] {
  if {![delay_cell $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {![signal_net $input_net] || ![signal_net $output_net]} {
    continue
  }
  set surplus [hold_surplus $inst]
  if {$surplus >= $recover_hold_margin} {
    lappend candidates [list $surplus [$inst getName]]
  }
}
utl::report "Recovery: [llength $candidates] delay cells with the hold to spare"
set delay_cells_removed 0
set delay_cells_restored 0
set delay_area 0.0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  set inst [$block findInst [lindex $entry 1]]
  if {$inst eq "NULL" || [hold_surplus $inst] < $recover_hold_margin} {
    continue
  }
  set master [$inst getMaster]
  set cell_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set output_name [$output_net getName]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach load $loads {
    $load connect $input_net
  }
  est::estimate_parasitic_net [sta_net $input_net]
  if {[load_hold $input_net] >= $recover_hold_margin} {
    incr delay_cells_removed
    set delay_area [expr {$delay_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  # Undone: the cell comes back at its place and in its orientation, which sets its supply rails, and both
  # nets are routed again.
  set inst [odb::dbInst_create $block $master $cell_name]
  set output_net [odb::dbNet_create $block $output_name]
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  est::estimate_parasitic_net [sta_net $input_net]
  est::estimate_parasitic_net [sta_net $output_net]
  dict set touched_nets [$input_net getName] 1
  dict set touched_nets $output_name 1
  incr delay_cells_restored
}
utl::report [format "Recovery: %d delay cells removed (%.1f um2), %d restored" $delay_cells_removed $delay_area $delay_cells_restored]
report_step "after delay cell removal"

# DOWNSIZING
# Setup repair sizes cells up on its own view of the worst paths, and many of them keep slack to spare once
# routed. With scan_en low, each logic cell whose output has $recover_setup_margin ps of setup slack or more at
# SS tries the smaller cells of its kind at the same threshold voltage, smallest first, and keeps the first
# under which its output keeps that margin, no pin of its nets (the far loads of its output net among them)
# rises over the electrical margin of the slew limit, and no output of its input drivers or of its loads loses
# slack under the margin. Registers, clock gates, latches, delay cells, tie cells and every cell on a clock net
# keep their size.
set recover_setup_margin 40 ;# ps of setup slack at SS that a downsized cell's output keeps
set recover_slew_limit [expr {320 * (1.0 - $slew_margin / 100.0)}] ;# ps, the cells' max_transition less the margin
proc cell_kind {master_name} {
  if {[regexp {^([A-Z][A-Z0-9]*)x([1-9][0-9]*f?)_ASAP7_75t_(L|SL)$} $master_name -> kind drive vt]} {
    return [list $kind $vt]
  }
  return ""
}
# The smaller cells of each kind, by area, among those that the dont-use list allows apart from the threshold
# voltage.
set smaller_cells {}
set masters_by_kind {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [cell_kind [$master getName]]
    if {$kind ne ""} {
      dict lappend masters_by_kind $kind [list [expr {[$master getWidth] * [$master getHeight]}] [$master getName]]
    }
  }
}
proc smaller_masters {master} {
  set kind [cell_kind [$master getName]]
  if {$kind eq "" || ![dict exists $::masters_by_kind $kind]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $::masters_by_kind $kind]] {
    if {[lindex $entry 0] < $area} {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}
proc sizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || \
      [regexp {^(ICG|HB|TIE|DECAP|FILL|TAPCELL|D[HL]L)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc lib_cell {master_name} {
  return [lindex [get_lib_cells */$master_name] 0]
}
# The outputs of the drivers of a cell's inputs and of the cells that it drives, with their setup slack. A
# smaller cell can have a larger input pin, and its slower output slew reaches the outputs of its loads through
# their other inputs' paths too, since the timer carries the worst slew of every arc.
proc neighbour_outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set pin [sta_pin $driver]
        dict set found $pin [get_property $pin slack_max]
      }
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach other [[$load getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set pin [sta_pin $other]
          dict set found $pin [get_property $pin slack_max]
        }
      }
    }
  }
  return $found
}
# The slew of every pin on the signal nets of a cell, at the worse corner: a smaller cell slows the wire to
# each load of its output, and the far loads of a long net see more slew than the cell's own pin.
proc net_slews {inst} {
  set slews {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set pin [sta_pin $other]
      set slew [get_property $pin slew_max]
      dict set slews $pin [expr {$slew eq "" ? 0.0 : $slew}]
    }
  }
  return $slews
}
# True if no pin rose over the limit, or over its own slew if that was already over it.
proc slews_hold {before after} {
  dict for {pin slew} $after {
    if {$slew > max($::recover_slew_limit, [dict get $before $pin])} {
      return 0
    }
  }
  return 1
}
proc neighbours_hold {neighbours} {
  dict for {pin slack} $neighbours {
    set now [get_property $pin slack_max]
    if {$slack ne "" && $now ne "" && $now < $slack && $now < $::recover_setup_margin} {
      return 0
    }
  }
  return 1
}
set_case_analysis 0 [get_ports scan_en]
set sizing {}
foreach inst [$block getInsts] {
  if {![sizable $inst] || ![llength [smaller_masters [$inst getMaster]]]} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq ""} {
    continue
  }
  set slack [get_property [sta_pin $output] slack_max]
  if {$slack ne "" && $slack >= $recover_setup_margin} {
    lappend sizing [list $slack [$inst getName]]
  }
}
utl::report "Recovery: [llength $sizing] cells with smaller kin and $recover_setup_margin ps of setup slack"
set downsized {}
foreach entry [lsort -real -decreasing -index 0 $sizing] {
  set inst [$block findInst [lindex $entry 1]]
  set original [$inst getMaster]
  set cell [get_cells -of_objects [sta_pin [output_iterm $inst]]]
  set neighbours [neighbour_outputs $inst]
  set slews [net_slews $inst]
  set kept ""
  foreach candidate [smaller_masters $original] {
    replace_cell $cell [lib_cell $candidate]
    set pin [sta_pin [output_iterm $inst]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack >= $recover_setup_margin && [slews_hold $slews [net_slews $inst]] && \
        [neighbours_hold $neighbours]} {
      set kept $candidate
      break
    }
  }
  if {$kept eq ""} {
    replace_cell $cell [lib_cell [$original getName]]
    continue
  }
  dict set downsized [$inst getName] [$original getName]
}
unset_case_analysis [get_ports scan_en]

# ELECTRICAL LIMITS
# A downsized cell that drives a net over a slew, capacitance or fanout limit at either corner, or one with a
# pin on its nets over the electrical margin of the slew limit once its neighbours have changed too, takes its
# size back. The electrical repair of the ECO stage does not run here: it stops with EST-0104 (inconsistent
# parasitics state) once the steps above have changed nets outside the resizer.
set restored_sizes 0
foreach cell_name [dict keys $downsized] {
  set inst [$block findInst $cell_name]
  set worst 0.0
  dict for {pin slew} [net_slews $inst] {
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $recover_slew_limit} {
    replace_cell [get_cells -of_objects [sta_pin [output_iterm $inst]]] [lib_cell [dict get $downsized $cell_name]]
    dict unset downsized $cell_name
    incr restored_sizes
  }
}
foreach pin_name [electrical_violators $reports/${name}_electrical.txt] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  set net [[sta::sta_to_db_pin [lindex $pin 0]] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $downsized [$inst getName]]} {
    replace_cell [get_cells -of_objects [sta_pin $driver]] [lib_cell [dict get $downsized [$inst getName]]]
    dict unset downsized [$inst getName]
    incr restored_sizes
  }
}
# A cell that the stage did not downsize and that drives a net with a pin over the slew limit at either corner
# (as the ECO stage's routed result can have) takes the smallest larger cell of its kind under which every pin
# of its nets is within the margin, or the largest of its kind.
proc larger_masters {master} {
  set kind [cell_kind [$master getName]]
  if {$kind eq "" || ![dict exists $::masters_by_kind $kind]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $::masters_by_kind $kind]] {
    if {[lindex $entry 0] > $area} {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}
set upsized {}
set over_limit {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $recover_slew_max} {
    lappend over_limit $pin
  }
}
foreach pin $over_limit {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set cell_name [$inst getName]
  if {[dict exists $downsized $cell_name] || [dict exists $upsized $cell_name] || ![sizable $inst]} {
    continue
  }
  set original [$inst getMaster]
  set cell [get_cells -of_objects [sta_pin $driver]]
  set kept ""
  foreach candidate [larger_masters $original] {
    replace_cell $cell [lib_cell $candidate]
    set kept $candidate
    set worst 0.0
    dict for {other slew} [net_slews $inst] {
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $recover_slew_limit} {
      break
    }
  }
  if {$kept ne ""} {
    dict set upsized $cell_name [$original getName]
    utl::report [format "Recovery: %s from %s to %s for slew at %s, worst pin of its nets %.1f ps" $cell_name \
      [$original getName] $kept [get_full_name $pin] $worst]
  }
}
set violators [llength [electrical_violators $reports/${name}_electrical.txt]]
set downsize_area 0.0
dict for {cell_name original_name} $downsized {
  set inst [$block findInst $cell_name]
  set original [[ord::get_db] findMaster $original_name]
  set downsize_area [expr {$downsize_area + ([$original getWidth] - [[$inst getMaster] getWidth]) * [$original getHeight] / double($dbu * $dbu)}]
}
utl::report [format "Recovery: %d cells downsized (%.1f um2), %d sizes restored for electrical limits, %d cells upsized for slew, %d pins over a limit" \
  [dict size $downsized] $downsize_area $restored_sizes [dict size $upsized] $violators]
report_step "after downsizing"
write_summary $reports/${name}_after_repair.txt

# LEGALIZATION
# Unchanged cells stay locked with their wires. A smaller cell keeps its origin and fits where it stands; a
# larger one can move to free sites nearby.
set changed {}
foreach inst [$block getInsts] {
  set cell_name [$inst getName]
  if {![dict exists $before $cell_name] || [lindex [dict get $before $cell_name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $cell_name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set region_joined [join_region $block [$block findGroup $hiz_region_name]]
utl::report "Recovery: $region_joined new cells joined the region"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# A cell whose orientation does not match its row has its supply pins on the wrong rails, and neither the
# legalizer nor check_placement reports it.
proc row_orientations {block} {
  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  return $rows
}
proc misoriented {block names} {
  set rows [row_orientations $block]
  set wrong {}
  foreach cell_name $names {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    if {![dict exists $rows $y] || $flipped != ([dict get $rows $y] eq "MX")} {
      lappend wrong $cell_name
    }
  }
  return $wrong
}
set wrong [misoriented $block [dict keys $changed]]
if {[llength $wrong]} {
  error "Recovery: [llength $wrong] changed cells off their rows' orientation: [lrange $wrong 0 9]"
}
set moved 0
foreach cell_name [dict keys $changed] {
  set inst [$block findInst $cell_name]
  if {$inst ne "NULL" && [dict exists $before $cell_name] && [lindex [dict get $before $cell_name] 1] ne [$inst getLocation]} {
    incr moved
  }
}

# INCREMENTAL ROUTING
# Every net on a new or resized cell, every net whose pins changed and every net that a step undid loses its
# wires and is routed again.
set rerouted {}
proc free_net {net} {
  dict set ::rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $connections $net_name] || [dict get $connections $net_name] ne [net_connections $net] || \
      [dict exists $touched_nets $net_name]} {
    free_net $net
  }
}
foreach cell_name [dict keys $changed] {
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
      free_net $net
    }
  }
}
utl::report "Recovery: [dict size $changed] cells new or resized, $moved of them moved, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
set unguided 0
foreach net_name [dict keys $rerouted] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  error "Recovery: $unguided rerouted nets have no global route guide"
}
write_db $build_dir/${name}_grt.odb

set report [open $reports/$name.txt w]
puts $report [format "%-34s %10d" "latches clocked a level up" [llength $latches_moved]]
puts $report [format "%-34s %10d" "delay cells removed" $delay_cells_removed]
puts $report [format "%-34s %10.1f um2" "delay cell area removed" $delay_area]
puts $report [format "%-34s %10d" "delay cells restored" $delay_cells_restored]
puts $report [format "%-34s %10d" "cells downsized" [dict size $downsized]]
puts $report [format "%-34s %10d" "sizes restored for limits" $restored_sizes]
puts $report [format "%-34s %10d" "cells upsized for slew" [dict size $upsized]]
puts $report [format "%-34s %10d" "pins over a limit before" $violators_before]
puts $report [format "%-34s %10d" "pins over a limit after" $violators]
puts $report [format "%-34s %10.1f um2" "area saved by downsizing" $downsize_area]
puts $report [format "%-34s %10d" "cells new or resized" [dict size $changed]]
puts $report [format "%-34s %10d" "changed cells moved" $moved]
puts $report [format "%-34s %10d" "nets rerouted" [dict size $rerouted]]
puts $report [format "%-34s %10.1f um2" "cell area after" [cell_area]]
close $report

source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

# The stage runs in three sessions. The first extracts the routed block. The second repairs it on those
# parasitics, legalizes, routes the changes globally and saves that database. The third routes it in detail.
# Extraction drops the router's patches from the database, so the session that extracts never writes it. The
# detailed route has a session of its own so that it can be run again from the same start (see below).
if {$::env(ECO_STEP) eq "route"} {
  read_db $build_dir/6_eco_grt.odb
} else {
  read_db $build_dir/6_route.odb
}
set block [ord::get_db_block]
set spef $build_dir/6_route.spef

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  exit
}

# TIMING ON EXTRACTED PARASITICS
read_corners
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_signal_wire_rc
set_wire_rc -clock -layer $clock_wire_layer
# With only a SPEF read, the resizer has no source of parasitics for the nets that it changes: run r08's repair
# warned EST-0027 (wire load models, which this platform lacks, so new nets had no wire at all) and could not
# rebuffer any net (RSZ-0075, makeBufferedNet failed). The Steiner estimate is therefore made first, and the
# extracted parasitics read over it: untouched nets keep their extracted values, and each net that the repair
# changes gets the estimate again.
if {$::env(ECO_STEP) eq "repair"} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE (third session)
# The router can stop with DRT-1231 (a pin without an access point) on a pin whose net it was not asked to
# route: run r07 stopped so on the SI pins of two scan flops, and in run r07b a second route in the same
# session ended with 415 violations. make therefore runs this session again from the saved global route, with
# the pins of each stop listed in $reports/6_eco_free_pins.txt: every net on their cells then loses its wires
# too. With ECO_FREE_ALL=1 (make's last attempt) every signal net loses its wires and is routed again along
# its guides.
if {$::env(ECO_STEP) eq "route"} {
  set freed 0
  set pins_file $reports/6_eco_free_pins.txt
  set pins {}
  if {[file exists $pins_file]} {
    set file [open $pins_file]
    set pins [lsort -unique [split [string trim [read $file]] \n]]
    close $file
  }
  foreach pin $pins {
    # The log escapes brackets, and the database keeps the escapes in some names and not in others.
    set cell_name [file dirname $pin]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if {[info exists ::env(ECO_FREE_ALL)] && $::env(ECO_FREE_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::report "ECO: [llength $pins] pins listed from earlier stops, $freed more nets lose their wires"
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  write_db $build_dir/6_eco.odb
  set drc_count 0
  if {[file exists $reports/6_eco_drc.rpt]} {
    set drc_file [open $reports/6_eco_drc.rpt]
    set drc_count [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
    close $drc_file
  }
  set report [open $reports/6_eco.txt a]
  puts $report [format "%-34s %10d" "pins freed after DRT-1231" [llength $pins]]
  puts $report [format "%-34s %10d" "nets freed before detailed route" $freed]
  puts $report [format "%-34s %10d" "router DRC violations" $drc_count]
  close $report
  exit
}
set_case_analysis 0 [get_ports scan_en]
write_stage_report $reports/6_eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical_before.txt
unset_case_analysis [get_ports scan_en]

# CELLS AND CONNECTIONS BEFORE THE ECO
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

# BROADCAST NETS
# Run r08 ended with slew over the limit on 32 pins at FF, all loads of three buffer nets of 26 to 114 loads
# spread across the core (place7910: a BUFx24 with 114 loads and 152.9 ps of wire delay to its farthest
# one). The driver's own slew was 14.5 ps: the far pins take the wire's, and the resizer sizes the driver
# but does not split such a net. Each net with at least $split_min_loads loads and a load within the slew
# margin of the limit at either corner has its loads cut into groups of at most $split_group_loads by place
# (halving along the longer side each time), and each group gets a buffer at its centre.
set slew_limit 320 ;# ps, max_transition of the platform's cell pins
set split_min_loads 20
set split_group_loads 16
set split_buffer BUFx8_ASAP7_75t_L
proc pin_place {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_by_place {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_place $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [pin_place $pin] $axis] $pin]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}
set split_threshold [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
# CRITICAL BROADCAST NETS
# The repair times a net that it changes on the Steiner estimate again, and for a net with many loads that
# estimate is far too fast. On run r09's final database the 1,604 nets that its ECO rerouted read 0.5 ps more
# wire delay extracted than estimated on average, but nets of 19 to 60 loads in the coarse setup stage read
# 10 to 41 ps more (net14270: 60 loads, 79.8 ps extracted, 44.3 ps estimated, 243 ps of slew), and had read
# the same before the ECO on its routed database. Once the repair resized any of their loads it saw them at
# the estimate. So, on the extracted parasitics only, a net on a failing setup path (its driver's slack
# below zero at SS) is split as well when a load's slew reaches $split_critical_slew. On r09's routed database
# (trial t13) that split 33 nets with 110 buffers, and the finishing stage read -156.8 ps and -13.8 ns of
# TNS, against r09's -160.5 ps and -19.8 ns.
set split_critical_slew 150 ;# ps at either corner
set split_critical_min_loads 17 ;# two groups at least
set split_buffers 0
set split_done {}
proc split_broadcast_nets {step {critical 0}} {
  set done_before [llength $::split_done]
  set split_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set clock_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock_load 1
        }
      }
    }
    if {!$clock_load && ($loads >= $::split_min_loads || ($critical && $loads >= $::split_critical_min_loads))} {
      lappend split_nets [$net getName]
    }
  }
  foreach name $split_nets {
    set sta_net [get_nets -quiet $name]
    if {![llength $sta_net]} {
      error "ECO: net $name not found in the timer"
    }
    set load_pins {}
    set worst_slew 0.0
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend load_pins $pin
      set slew [get_property $pin slew_max]
      if {$slew ne ""} {
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
    }
    if {$worst_slew < $::split_threshold || [llength $load_pins] < $::split_min_loads} {
      if {!$critical || $worst_slew < $::split_critical_slew} {
        continue
      }
      set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
      if {![llength $driver]} {
        continue
      }
      set slack [get_property [lindex $driver 0] slack_max]
      if {$slack eq "" || $slack >= 0} {
        continue
      }
    }
    set groups [split_by_place $load_pins $::split_group_loads]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [pin_place $pin] x y
        incr sum_x $x
        incr sum_y $y
      }
      set dbu [[ord::get_db_block] getDefUnits]
      set location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
      insert_buffer -buffer_cell $::split_buffer -load_pins $group -location $location \
        -buffer_name eco_split_$::split_buffers -net_name eco_split_net_$::split_buffers
      incr ::split_buffers
    }
    lappend ::split_done [format "%s %d loads, %.1f ps, %d groups" $name [llength $load_pins] $worst_slew [llength $groups]]
  }
  utl::report "ECO: $step: [expr {[llength $::split_done] - $done_before}] of [llength $split_nets] nets with [expr {$critical ? $::split_critical_min_loads : $::split_min_loads}] loads or more split"
}
# First on the extracted parasitics, before any repair changes these nets: in trial t09 the electrical
# repair put a BUFx24 (wire21832) ahead of the 114 loads of net7905, whose estimate then stayed under the
# threshold while the extracted result reached 357.6 ps at FF. Again after the setup repair, on its view.

# Setup at SS with scan_en low, after each repair step, in the log.
proc report_eco_step {step} {
  set_case_analysis 0 [get_ports scan_en]
  utl::report [format "ECO: setup WNS %.1f ps, TNS %.1f ns %s" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] / 1000.0}] $step]
  unset_case_analysis [get_ports scan_en]
}

# REPAIR
# Electrical limits first, then setup with scan_en low as in the functional mode, then hold with it free.
# SLVT is open to the setup repair within the Vt-mix limit that the placement report tracks.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
split_broadcast_nets "on extracted parasitics" 1
unset_case_analysis [get_ports scan_en]
report_eco_step "after the first broadcast split"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_eco_step "after the first electrical repair"
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $slvt_pattern
set_dont_use $dont_use_cells_timing
# A removed buffer merges its two nets' global routes, and with estimated parasitics the merge stopped
# with GRT-0703 (no segment at a pin) in trial t09's first move; the ECO keeps the buffers that it has.
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
report_eco_step "after setup repair"

split_broadcast_nets "after setup repair"
report_eco_step "after the second broadcast split"
set file [open $reports/6_eco_split_nets.txt w]
puts $file [join $split_done \n]
close $file

# Setup repair sizes up loads without checking the slew of their drivers' other pins. Test r08t ended the
# finishing stage with 52 pins over the limit after this stage, most of them not over it before, so the
# electrical repair runs again ahead of hold repair.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_eco_step "after the second electrical repair"
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
report_eco_step "after hold repair"
set_dont_use $dont_use_cells

# SCAN INPUT HOLD
# A scan input's path to its first flop is timed at SS and FF in the flow, and sign-off also reads TT, where
# the longer clock insertion left scan_in[0] 1.3 ps worse than at FF in run r07b (-4.0 ps). Setup does not
# bind there (shift runs at 100 MHz), so these paths are held to a wider margin than the rest.
set scan_input_hold_margin 20 ;# ps, at SS and FF on extracted parasitics
# A scan input reaches its first flop straight from the port, and the resizer weighs its hold fix against
# setup at the clk period, which that path never has to meet (shift runs at 100 MHz and the functional mode
# holds scan_en low). Delay cells go in at the port's own net until hold holds at both corners.
set scan_hold_cells 0
foreach port [get_ports {scan_in[*]}] {
  set name [get_full_name $port]
  for {set index 0} {$index < 6} {incr index} {
    set path [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $path] || [get_property $path slack] >= $scan_input_hold_margin} {
      break
    }
    set net [[[$block findBTerm $name] getNet] getName]
    insert_buffer -net $net -buffer_cell HB2xp67_ASAP7_75t_L \
      -buffer_name eco_scan_hold_$scan_hold_cells -net_name eco_scan_hold_net_$scan_hold_cells
    incr scan_hold_cells
  }
}
utl::report "ECO: $scan_hold_cells delay cells on scan inputs"
report_eco_step "after the scan input delay cells"

# The repair's own view: extracted parasitics on untouched nets, the Steiner estimate on changed ones.
set_case_analysis 0 [get_ports scan_en]
write_stage_report $reports/6_eco_after_repair.txt
unset_case_analysis [get_ports scan_en]

# LEGALIZATION
# A cell that kept its footprint (a Vt swap keeps every pin shape) and its place stays locked with its wires.
# Only new cells and cells that changed width may move.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
    continue
  }
  lassign [dict get $before $name] master_name location
  set old_master [[ord::get_db] findMaster $master_name]
  if {$master_name ne [[$inst getMaster] getName]} {
    if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
      dict set changed $name 1
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# New cells among u_coarse's cells join its region first, or the legalizer pushes them out of it.
set region_joined [join_region $block [$block findGroup $hiz_region_name]]
utl::report "ECO: $region_joined new cells joined the region"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![dict exists $before $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# INCREMENTAL ROUTING
# Every net on a new or resized cell, and every net whose pins changed (removed buffers, swapped pins), loses
# its wires and is routed again.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_connections $net]} {
    dict set rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::report "ECO: [dict size $changed] cells new or resized, $swapped Vt swaps in place, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# The third session routes along the guides saved here. A net that the repair created had none before, so
# each of those must have one now.
set new_nets 0
set unguided 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $connections $name]} {
    incr new_nets
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
}
utl::report "ECO: $new_nets new nets, $unguided of them without a global route guide"
if {$unguided} {
  error "ECO: $unguided new nets have no global route guide"
}
write_db $build_dir/6_eco_grt.odb

# No timing report here. A global-route estimate at this point covers only the rerouted nets: in trial t09 it
# read setup +12.7 ps and hold -76.3 ps on a database whose repair view (6_eco_after_repair.txt) reads -59.9
# and +5.1 ps, since the other nets had no parasitics in it. The finishing stage extracts the routed result.

set report [open $reports/6_eco.txt w]
puts $report [format "%-34s %10d" "cells new or resized" [dict size $changed]]
puts $report [format "%-34s %10d" "Vt swaps in place" $swapped]
puts $report [format "%-34s %10d" "nets rerouted" [dict size $rerouted]]
puts $report [format "%-34s %10d" "delay cells on scan inputs" $scan_hold_cells]
puts $report [format "%-34s %10d" "broadcast nets split" [llength $split_done]]
puts $report [format "%-34s %10d" "buffers on split nets" $split_buffers]
puts $report [format "%-34s %10d" "new cells joined to the region" $region_joined]
close $report

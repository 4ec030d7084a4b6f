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
# PASSES
# The stage runs three times. The first pass works on the routed database, each later one on the previous
# pass's routed result, extracted again: trial t17's pass ended its repair's own view at -1.7 ps, and the
# extracted result read -11.3 ps, since the nets that a pass changes are timed on the estimate until they
# are routed. Each pass's setup repair also leaves new buffers behind buffers, which only the next pass
# removes (SERIES BUFFERS below): in run r14 two passes ended at -65.7 ps extracted, and trial t20, one more
# pass on that result, ended its own view at -13.2 ps.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_input [expr {$eco_pass == 1 ? "6_route" : ($eco_pass == 2 ? "6_eco" : "6_eco[expr {$eco_pass - 1}]")}]
set eco_name [expr {$eco_pass == 1 ? "6_eco" : "6_eco$eco_pass"}]
set eco_tag [expr {$eco_pass == 1 ? "" : $eco_pass}] ;# in the names of the cells that a pass adds
# Passes 2 and 3 repair setup to a margin: in trial t18 pass 2 ended its own view at -0.4 ps after 36
# changes, and its nets too are timed on the estimate until they are routed.
set eco_setup_margin [expr {$eco_pass == 1 ? 0 : 5}] ;# ps
if {$::env(ECO_STEP) eq "route"} {
  read_db $build_dir/${eco_name}_grt.odb
} elseif {$::env(ECO_STEP) eq "check"} {
  read_db $build_dir/$eco_name.odb
} else {
  read_db $build_dir/$eco_input.odb
}
set block [ord::get_db_block]
set spef $build_dir/$eco_input.spef

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  exit
}

# CHECK (fourth session, passes 2 and 3)
# A pass stands only if its routed result, extracted, is no worse than its input: in trial t18 pass 2 ended
# its own view at -0.4 ps and its extracted result at -17.0 ps, against -11.3 ps before it, behind buffers
# that it put on the triangle input's load decision net (timed on the estimate until routed). The session
# extracts the pass's result and times it as the pass timed its input ($reports/${eco_name}_before.txt);
# where the worse of setup WNS at SS and hold WNS at FF (or zero) comes out lower, the input database takes
# the result's place.
proc report_value {file label} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$label +(-?\\d+\\.\\d) ps" $text -> value]} {
    error "ECO: no '$label' in $file"
  }
  return $value
}
if {$::env(ECO_STEP) eq "check"} {
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$eco_name.spef
  read_corners
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_name.spef
  }
  read_sdc $sdc_file
  set_case_analysis 0 [get_ports scan_en]
  write_stage_report $reports/${eco_name}_check.txt
  set scores {}
  foreach file [list $reports/${eco_name}_before.txt $reports/${eco_name}_check.txt] {
    lappend scores [expr {min(0.0, [report_value $file "setup WNS at slow"], [report_value $file "hold WNS at fast"])}]
  }
  lassign $scores before after
  set report [open $reports/$eco_name.txt a]
  if {$after < $before} {
    file copy -force $build_dir/$eco_input.odb $build_dir/$eco_name.odb
    utl::report [format "ECO: pass %d dropped: %.1f ps after it against %.1f ps before, %s.odb stands" $eco_pass $after $before $eco_input]
    puts $report [format "%-34s %10s" "pass result" dropped]
  } else {
    utl::report [format "ECO: pass %d stands: %.1f ps after it against %.1f ps before" $eco_pass $after $before]
    puts $report [format "%-34s %10s" "pass result" kept]
  }
  puts $report [format "%-34s %10.1f ps" "worse of setup and hold before" $before]
  puts $report [format "%-34s %10.1f ps" "worse of setup and hold after" $after]
  close $report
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
# the pins of each stop listed in $reports/${eco_name}_free_pins.txt: every net on their cells then loses its wires
# too. With ECO_FREE_ALL=1 (make's last attempt) every signal net loses its wires and is routed again along
# its guides.
if {$::env(ECO_STEP) eq "route"} {
  set freed 0
  set pins_file $reports/${eco_name}_free_pins.txt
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
  detailed_route -output_drc $reports/${eco_name}_drc.rpt -verbose 1
  write_db $build_dir/$eco_name.odb
  set drc_count 0
  if {[file exists $reports/${eco_name}_drc.rpt]} {
    set drc_file [open $reports/${eco_name}_drc.rpt]
    set drc_count [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
    close $drc_file
  }
  set report [open $reports/$eco_name.txt a]
  puts $report [format "%-34s %10d" "pins freed after DRT-1231" [llength $pins]]
  puts $report [format "%-34s %10d" "nets freed before detailed route" $freed]
  puts $report [format "%-34s %10d" "router DRC violations" $drc_count]
  close $report
  exit
}
set_case_analysis 0 [get_ports scan_en]
write_stage_report $reports/${eco_name}_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_name}_electrical_before.txt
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
        -buffer_name eco${::eco_tag}_split_$::split_buffers -net_name eco${::eco_tag}_split_net_$::split_buffers
      incr ::split_buffers
    }
    lappend ::split_done [format "%s %d loads, %.1f ps, %d groups" $name [llength $load_pins] $worst_slew [llength $groups]]
  }
  utl::report "ECO: $step: [expr {[llength $::split_done] - $done_before}] of [llength $split_nets] nets with [expr {$critical ? $::split_critical_min_loads : $::split_min_loads}] loads or more split"
}
# First on the extracted parasitics, before any repair changes these nets: in trial t09 the electrical
# repair put a BUFx24 (wire21832) ahead of the 114 loads of net7905, whose estimate then stayed under the
# threshold while the extracted result reached 357.6 ps at FF. Again after the setup repair, on its view.

# Setup at SS and hold at both corners with scan_en low, after each repair step, in the log.
proc report_eco_step {step} {
  set_case_analysis 0 [get_ports scan_en]
  utl::report [format "ECO: setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps (SS) and %.1f ps (FF) %s" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] $step]
  unset_case_analysis [get_ports scan_en]
}

# REPAIR
# Electrical limits first, then setup with scan_en low as in the functional mode, then hold with it free.
# SLVT is open to the setup repair within the Vt-mix limit that the placement report tracks.
# The clock network is left to the tree stage and to the clock skew step below: in run r10 the repair's Vt swaps
# put 13 clock buffers on SLVT, among them the root buffer clkbuf_0_clk and the branch down to the clock gates of
# u_coarse.u_hiz whose enables ended the worst paths, and its hold repair then ended at +5.1 ps by its own count
# while the database it saved reads -10.4 ps at SS on the same parasitics (the cause of that gap was not
# isolated). Every buffer that drives a clock net is kept from the repairs until the legalization. The clock
# gates stay open to them: their SE pins hang on scan_en's broadcast nets, and a dont-touch gate stops the
# broadcast split there (RSZ-3006 in trial t18).
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] && \
          ![[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 1
        lappend clock_drivers [$iterm getInst]
      }
    }
  }
}
utl::report "ECO: [llength $clock_drivers] clock buffers kept from the repairs"
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
split_broadcast_nets "on extracted parasitics" 1
unset_case_analysis [get_ports scan_en]
report_eco_step "after the first broadcast split"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_eco_step "after the first electrical repair"

# REGISTER CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT. The tree stage upsizes leaf buffers whose pins
# pass 90 ps at SS on the estimate, taken as about 60 ps at TT; but a leaf's slew is mostly its wire's, which
# the corners share. Run r11 failed the check on 12 pins of one leaf (clknet_leaf_94_clk_regs, a BUFx8 with
# 21 loads: 73.3 ps at SS extracted, 66.8 ps at TT in sign-off). On the extracted parasitics, each buffer
# that drives register clock pins over $eco_clock_pin_slew ps at SS takes the next larger clock buffer. This
# runs after the incremental global route has started: done before it, a change of cell there stopped r12's
# broadcast split with EST-0104 (inconsistent parasitics state), with a database swapMaster and with
# replace_cell alike.
set eco_clock_pin_slew 58 ;# ps at SS
set clock_pin_upsized {}
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
for {set round 0} {$round < 2} {incr round} {
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        set registers 1
      }
    }
    set worst 0.0
    if {$registers} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max_rise])}]
      }
    }
    if {$driver eq "" || $worst <= $eco_clock_pin_slew} {
      continue
    }
    set index [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
      utl::report [format "ECO: clock pin slew %.1f ps on %s, driver %s not upsized" $worst [$net getName] [$driver getName]]
      continue
    }
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    replace_cell [get_cells -of_objects [get_pins -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]] \
      [lindex [get_lib_cells */[lindex $clock_sizes [expr {$index + 1}]]] 0]
    $driver setDoNotTouch $kept
    lappend clock_pin_upsized [format "%s %.1f ps, to %s" [$driver getName] $worst [lindex $clock_sizes [expr {$index + 1}]]]
    incr upsized
  }
  if {!$upsized} {
    break
  }
}
utl::report "ECO: [llength $clock_pin_upsized] clock buffer upsizes for register clock pin slew"
foreach line $clock_pin_upsized {
  utl::report "ECO: upsized $line"
}


# CLOCK SKEW FOR SETUP
# Trial t16's sign-off missed setup by 32.6 ps on 60 endpoints. Its worst paths ran from a few launch registers
# through deep logic that the repair had already sized: u_coarse.slice_started[3]_reg alone launched 30 of them,
# with 292.8 ps of setup slack at its own D and 108.3 ps of hold on its outputs; their capture registers, such
# as u_coarse.a_plane_min[37]_reg, had 339.2 ps of setup slack onward and 197.2 ps of hold at D. The register
# tree and the gated tree part at the clock port, so such paths get no reconvergence credit either. On the
# extracted parasitics, a failing path's launch register therefore takes its clock one buffer level earlier,
# from the input net of its leaf buffer, where its D and its outputs have the slack for it; failing that, its
# capture register takes its clock behind one padding buffer beside it. Registers on port paths keep their
# clocks, since the port budgets count from the mean. Each change stands only if the path's endpoint gains and
# the hold on the side that it shortens stays at $eco_hold_margin ps or more at both corners with scan_en low;
# scan connections into SI are left to the hold repair below. On t16's routed database, in the repair's view,
# moving slice_started[3]_reg alone took WNS from -103.6 to -72.5 ps.
set skew_setup_margin 10 ;# ps of setup slack that the register's other side keeps
set skew_hold_margin 10 ;# ps of hold slack that the shortened side must have before the change
set skew_max_advance 80 ;# ps, in all, that one register's clock may come earlier
set skew_max_pads 2 ;# padding buffers ahead of one register's clock pin, over both passes
set skew_pad_delay 25.0 ;# ps of one BUFx4 driving a register clock pin at the slow corner
set skew_pad_limit 64 ;# padding buffers planned in one pass
set skew_passes 3
set skew_advanced {}
set skew_padded {}
set skew_pad_count 0
set skew_log {}

proc db_inst_of {sta_pin} {
  return [[sta::sta_to_db_pin $sta_pin] getInst]
}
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
  error "ECO: no timer pin for $name"
}
# A buffer in a clock tree, as the tree stage counts them.
proc skew_clock_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}
proc clock_iterm {inst} {
  return [$inst findITerm CLK]
}
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# A flop that is clocked from a clock net, not a register file or a clock gate.
proc skew_register {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  set clock [clock_iterm $inst]
  return [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getSigType] eq "CLOCK"}]
}
# A port, or a port's pin, which has no cell pin in the database.
proc is_port_object {object} {
  if {[catch {sta::sta_to_db_pin $object} iterm]} {
    return 1
  }
  return [expr {$iterm eq "NULL"}]
}
# The registers on paths from input ports or to output ports, found once: in the functional mode with scan_en
# low, and for the scan inputs and outputs with it free.
proc port_registers {} {
  set registers {}
  set inputs [get_ports -quiet {tri_* quad_* s_axi_* rst_n aresetn}]
  set_case_analysis 0 [get_ports scan_en]
  set queries [list [list -from $inputs] [list -to [all_outputs]]]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
      set queries [list [list -from [get_ports {scan_in[*]}]] [list -to [get_ports {scan_out[*]}]]]
    }
    foreach query $queries {
      foreach path [find_timing_paths {*}$query -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
          if {![is_port_object $point]} {
            dict set registers [[[sta::sta_to_db_pin $point] getInst] getName] 1
          }
        }
      }
    }
  }
  return $registers
}
set skew_port_registers ""
proc on_port_path {inst} {
  return [dict exists $::skew_port_registers [$inst getName]]
}
proc pin_slack {inst pins side} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $pins} {
      set value [get_property [sta_pin $iterm] slack_$side]
      if {$value ne "" && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}
proc data_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}
# The hold slack, with scan_en low, on the side of a register that a change shortens: the paths from its outputs
# for an earlier clock, its D for a later one. Scan connections into SI are left to the hold repair that follows,
# which works with scan_en free and puts its delay cells on those connections alone.
proc functional_hold {kind inst} {
  if {$kind eq "delay"} {
    return [pin_slack $inst D min]
  }
  set worst 1e30
  foreach name [data_outputs $inst] {
    foreach path [find_timing_paths -through [sta_pin [$inst findITerm $name]] -path_delay min -group_path_count 50 \
        -endpoint_path_count 1 -sort_by_slack] {
      set end [get_property $path endpoint]
      if {![is_port_object $end] && [[[sta::sta_to_db_pin $end] getMTerm] getName] eq "SI"} {
        continue
      }
      set worst [expr {min($worst, [get_property $path slack])}]
      break
    }
  }
  return $worst
}
proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}
# A register whose clock pin an earlier move put on a trunk net, among clock buffers.
proc on_trunk {inst} {
  foreach iterm [[[clock_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [skew_clock_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
# The earlier net that a register's clock pin can move to: the input net of the leaf buffer that drives it. A
# register that an earlier pass moved sits on a trunk net among buffers, and moves no further.
proc advance_net {inst} {
  set leaf [[clock_iterm $inst] getNet]
  set driver [net_driver_iterm $leaf]
  if {$driver eq "" || ![skew_clock_buffer [$driver getInst]] || [llength [$leaf getITerms]] <= 2} {
    return ""
  }
  if {[on_trunk $inst]} {
    return ""
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || [llength [$parent getBTerms]] || [net_driver_iterm $parent] eq ""} {
    return ""
  }
  return $parent
}

# The padding buffers that this pass or an earlier one put ahead of a register's clock pin.
proc skew_pads {inst} {
  set pads 0
  set net [[clock_iterm $inst] getNet]
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq "" || ![regexp {^clkbuf[0-9]*_skew_} [[$driver getInst] getName]]} {
      return $pads
    }
    incr pads
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc useful_skew {round} {
  set block [ord::get_db_block]
  if {$::skew_port_registers eq ""} {
    set ::skew_port_registers [port_registers]
    utl::report "ECO: [dict size $::skew_port_registers] registers on port paths keep their clocks"
  }
  for {set pass 0} {$pass < $::skew_passes} {incr pass} {
    # Failing paths at SS with scan_en low, and the slack that each candidate has to give.
    set_case_analysis 0 [get_ports scan_en]
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack >= $::eco_setup_margin} {
        break
      }
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[is_port_object $start] || [is_port_object $end]} {
        continue
      }
      lappend paths [list $slack [db_inst_of $start] [db_inst_of $end] [sta::sta_to_db_pin $end]]
    }
    set plans {}
    set chosen {}
    set pads_planned 0
    foreach entry $paths {
      lassign $entry slack launch capture end_iterm
      if {[dict exists $chosen [$launch getName]] || [dict exists $chosen [$capture getName]]} {
        continue
      }
      if {[skew_register $launch] && ![on_port_path $launch]} {
        set parent [advance_net $launch]
        set done [expr {[dict exists $::skew_advanced [$launch getName]] ? [dict get $::skew_advanced [$launch getName]] : 0.0}]
        if {$parent ne "" && [skew_pads $launch] == 0} {
          set gain [expr {[clock_arrival [clock_iterm $launch]] - [clock_arrival [net_driver_iterm $parent]]}]
          set setup [pin_slack $launch [data_inputs $launch] max]
          if {$gain > 0 && $done + $gain <= $::skew_max_advance && $setup >= $gain + $::skew_setup_margin} {
            lappend plans [list advance $launch $parent $gain $end_iterm $slack]
            dict set chosen [$launch getName] 1
            continue
          }
        }
      }
      if {[skew_register $capture] && ![on_port_path $capture] && $pads_planned < $::skew_pad_limit && \
          [[$end_iterm getMTerm] getName] eq "D" && ![on_trunk $capture]} {
        set pads [skew_pads $capture]
        set setup [pin_slack $capture [data_outputs $capture] max]
        if {$pads < $::skew_max_pads && $setup >= $::skew_pad_delay + $::skew_setup_margin} {
          lappend plans [list delay $capture "" $::skew_pad_delay $end_iterm $slack]
          dict set chosen [$capture getName] 1
          incr pads_planned
        }
      }
    }
    # Hold on the side that each change shortens, in the functional mode.
    set applied {}
    set held 0
    foreach plan $plans {
      lassign $plan kind inst parent gain end_iterm slack
      set hold [functional_hold $kind $inst]
      if {$hold < $gain + $::skew_hold_margin} {
        incr held
        continue
      }
      set iterm [clock_iterm $inst]
      set old [$iterm getNet]
      if {$kind eq "advance"} {
        $iterm disconnect
        $iterm connect $parent
        lappend applied [list $kind $inst $old "" $end_iterm $slack $gain]
      } else {
        lassign [$iterm getAvgXY] -> x y
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_balance_buffer] clkbuf${::eco_tag}_skew_$::skew_pad_count]
        set pad_net [odb::dbNet_create $block clknet${::eco_tag}_skew_$::skew_pad_count]
        incr ::skew_pad_count
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect $old
        [$pad findITerm Y] connect $pad_net
        $iterm disconnect
        $iterm connect $pad_net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] addInst $pad
        }
        lappend applied [list $kind $inst $old $pad $end_iterm $slack $gain]
      }
    }
    if {![llength $applied]} {
      unset_case_analysis [get_ports scan_en]
      utl::report "ECO: useful skew $round, pass $pass: [llength $plans] planned, $held without the hold for it"
      break
    }
    # Each change stands if its endpoint gained at SS and the hold it shortened stays met.
    set_case_analysis 0 [get_ports scan_en]
    set kept 0
    foreach change $applied {
      lassign $change kind inst old pad end_iterm slack estimate
      set gain [expr {[get_property [sta_pin $end_iterm] slack_max] - $slack}]
      set hold [functional_hold $kind $inst]
      set name [$inst getName]
      if {$gain > 1.0 && $hold >= $::eco_hold_margin} {
        set arrival [clock_arrival [clock_iterm $inst]]
        if {$kind eq "advance"} {
          dict set ::skew_advanced $name [expr {([dict exists $::skew_advanced $name] ? [dict get $::skew_advanced $name] : 0.0) + $estimate}]
        } else {
          dict incr ::skew_padded $name
          $pad setDoNotTouch 1
          lappend ::clock_drivers $pad
        }
        lappend ::skew_log [format "%s %s %s: endpoint %s %+.1f ps to %+.1f ps, clock pin %.1f ps, hold %.1f ps" \
          $round $kind $name [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName] $slack [expr {$slack + $gain}] $arrival $hold]
        incr kept
        continue
      }
      set iterm [clock_iterm $inst]
      $iterm disconnect
      $iterm connect $old
      if {$kind eq "delay"} {
        set pad_net [[$pad findITerm Y] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
      }
      lappend ::skew_log [format "%s %s %s undone: endpoint gain %+.1f ps, hold %.1f ps" $round $kind $name $gain $hold]
    }
    unset_case_analysis [get_ports scan_en]
    utl::report "ECO: useful skew $round, pass $pass: [llength $plans] planned, $held without the hold for it, [llength $applied] applied, $kept kept"
    if {!$kept} {
      break
    }
  }
}
# SERIES BUFFERS
# Each repair stage can put a buffer ahead of a load that already sits behind a buffer, and the loads that
# made the first buffer useful may move away later. On r14's final database 378 buffers had one load, the
# input of another buffer, half of them within 1.9 um of it; every one of its 70 failing endpoints at SS
# had a buffer behind a buffer on its path (82 ps of such stages on average), and the worst path
# (u_coarse.u_setup.first_b[46]_reg to out_triangle[478]_reg, -65.7 ps) went through five single-load
# buffers in a row (rebuffer24691 to rebuffer14896, 92 ps). The ECO's setup repair keeps the buffers that
# it has (see below), so it never removed them. Here a buffer whose only load is another buffer's input
# within $collapse_distance um is taken out, and its driver drives that buffer directly: the wire to the
# load is about as long as before, and the stage's delay goes. Buffers on port nets, clock nets, cells
# kept from the repairs and buffers whose removal would leave hold below the margin stay.
set collapse_distance 10.0 ;# um from the buffer's output pin to its load's pin
set collapse_hold_margin 30 ;# ps of hold slack through the buffer's output that must remain before removal
proc single_buffer_load {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return ""
  }
  return [lindex $loads 0]
}
proc collapse_series_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [single_buffer_load $inst] ne ""} {
      lappend candidates [$inst getName]
    }
  }
  set removed 0
  set kept_for_hold 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set load [single_buffer_load $inst]
    set input [[$inst findITerm A] getNet]
    if {$load eq "" || $input eq "NULL" || [$input getSigType] in {POWER GROUND CLOCK} || [llength [$input getBTerms]]} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] -> x1 y1
    lassign [$load getAvgXY] -> x2 y2
    if {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu) > $::collapse_distance} {
      continue
    }
    set hold [get_property [sta_pin [$inst findITerm Y]] slack_min]
    if {$hold eq "" || $hold < $::collapse_hold_margin} {
      incr kept_for_hold
      continue
    }
    set output [[$inst findITerm Y] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    incr removed
  }
  utl::report "ECO: [llength $candidates] buffers with one buffer load, $removed removed, $kept_for_hold kept for hold"
  return $removed
}
# The nets that gain a load here are estimated again by the next repair; the line below times them as the
# timer has them after the change.
set collapsed [collapse_series_buffers]
# A removed buffer leaves its load on the input net, whose global route still ends at the buffer. The setup
# repair builds its buffer trees from the global routes, and stops (RSZ-0074, a route to 1 pin of 2) on such a
# net. Ending the incremental route here routes the changed nets again; the next start tracks what follows.
global_route -end_incremental
global_route -start_incremental
report_eco_step "after series buffer removal"

useful_skew "before setup repair"
report_eco_step "after useful skew before setup repair"

set_case_analysis 0 [get_ports scan_en]
unset_dont_use $slvt_pattern
set_dont_use $dont_use_cells_timing
# A removed buffer merges its two nets' global routes, and with estimated parasitics the merge stopped
# with GRT-0703 (no segment at a pin) in trial t09's first move; the ECO keeps the buffers that it has.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
report_eco_step "after setup repair"
# The repair leaves paths that sizing could not close; their registers may have slack on the other side now.
useful_skew "after setup repair"
report_eco_step "after useful skew after setup repair"
set_case_analysis 0 [get_ports scan_en]
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < $eco_setup_margin} {
  unset_dont_use $slvt_pattern
  set_dont_use $dont_use_cells_timing
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
  set_dont_use $dont_use_cells
}
unset_case_analysis [get_ports scan_en]
report_eco_step "after the second setup repair"
set file [open $reports/${eco_name}_useful_skew.txt w]
puts $file [join $skew_log \n]
close $file

split_broadcast_nets "after setup repair"
report_eco_step "after the second broadcast split"
set file [open $reports/${eco_name}_split_nets.txt w]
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

# HOLD AT THE SLOW CORNER
# Sign-off times hold at SS as well as at FF. In run r10 the repair above ended at +5.1 ps, and yet the same
# view (the routed database's parasitics under the repair's estimate) read -10.4 ps at SS on six clk-to-aclk
# paths into u_csr.s_axi_rdata, and sign-off missed them. An endpoint short of the margin at SS, with scan_en
# free, gets a delay cell at its own pin while its setup slack at SS leaves room for it.
set slow_hold_cell HB1xp67_ASAP7_75t_L
set slow_hold_delay 25 ;# ps of setup slack that one such cell takes at SS, about
set slow_hold_cells 0
set dbu [$block getDefUnits]
set slow_hold_skipped {}
for {set round 0} {$round < 4} {incr round} {
  # The paths are read out before anything changes, since a change in the netlist frees them.
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes slow -slack_max $eco_hold_margin -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_property $path endpoint]
  }
  set inserted 0
  foreach end $ends {
    if {[is_port_object $end]} {
      dict set slow_hold_skipped [get_full_name $end] port
      continue
    }
    if {[get_property $end slack_max] < $hold_setup_margin + $slow_hold_delay} {
      dict set slow_hold_skipped [get_full_name $end] setup
      continue
    }
    lassign [[sta::sta_to_db_pin $end] getAvgXY] -> x y
    insert_buffer -buffer_cell $slow_hold_cell -load_pins [list $end] -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name eco${eco_tag}_slow_hold_$slow_hold_cells -net_name eco${eco_tag}_slow_hold_net_$slow_hold_cells
    incr slow_hold_cells
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
utl::report "ECO: $slow_hold_cells delay cells for hold at SS, [dict size $slow_hold_skipped] endpoints left short"
foreach {name reason} $slow_hold_skipped {
  utl::report "ECO: hold at SS left short at $name ($reason)"
}
report_eco_step "after hold at the slow corner"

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
      -buffer_name eco${eco_tag}_scan_hold_$scan_hold_cells -net_name eco${eco_tag}_scan_hold_net_$scan_hold_cells
    incr scan_hold_cells
  }
}
utl::report "ECO: $scan_hold_cells delay cells on scan inputs"
report_eco_step "after the scan input delay cells"

# The repair's own view: extracted parasitics on untouched nets, the Steiner estimate on changed ones.
set_case_analysis 0 [get_ports scan_en]
write_stage_report $reports/${eco_name}_after_repair.txt
unset_case_analysis [get_ports scan_en]

foreach inst $clock_drivers {
  $inst setDoNotTouch 0
}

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
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt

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
write_db $build_dir/${eco_name}_grt.odb

# No timing report here. A global-route estimate at this point covers only the rerouted nets: in trial t09 it
# read setup +12.7 ps and hold -76.3 ps on a database whose repair view (6_eco_after_repair.txt) reads -59.9
# and +5.1 ps, since the other nets had no parasitics in it. The finishing stage extracts the routed result.

set report [open $reports/$eco_name.txt w]
puts $report [format "%-34s %10d" "cells new or resized" [dict size $changed]]
puts $report [format "%-34s %10d" "Vt swaps in place" $swapped]
puts $report [format "%-34s %10d" "nets rerouted" [dict size $rerouted]]
puts $report [format "%-34s %10d" "delay cells on scan inputs" $scan_hold_cells]
puts $report [format "%-34s %10d" "series buffers removed" $collapsed]
puts $report [format "%-34s %10d" "broadcast nets split" [llength $split_done]]
puts $report [format "%-34s %10d" "buffers on split nets" $split_buffers]
puts $report [format "%-34s %10d" "new cells joined to the region" $region_joined]
puts $report [format "%-34s %10d" "clock buffers upsized for pin slew" [llength $clock_pin_upsized]]
puts $report [format "%-34s %10d" "delay cells for hold at SS" $slow_hold_cells]
puts $report [format "%-34s %10d" "registers clocked earlier" [dict size $skew_advanced]]
puts $report [format "%-34s %10d" "padding buffers at clock pins" [tcl::mathop::+ 0 {*}[dict values $skew_padded]]]
close $report

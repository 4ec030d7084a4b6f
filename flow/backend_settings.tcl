# CORNERS
# The fast corner takes the same Liberty set as the slow one, with FF tables for the cells. The register files
# keep their one typical view at both corners.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_nldm_ _FF_nldm_} $lib]
}

proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 30 ;# um
set clock_macro_buffer BUFx12_ASAP7_75t_L
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 25 ;# ps, one BUFx4 driving another at the slow corner (13 ps at the fast one)
# Run r09's tree stage moved 14 leaves with a tolerance of 30 ps and a reach of 75 um, and left the triangle
# input's main entry leaves 44 to 50 ps late at SS (no trunk in reach was early enough); after routing 28 port
# registers were over the specification's 44 ps from their mean. On r09's placement, 20 ps, 150 um and six
# passes (trial t12) made 178 moves behind 534 padding buffers, and the port register farthest from its mean
# came to 28.7 ps at the tree stage (48.0 ps in r09); the register tree's range at SS went from 80.4 to 69.5 ps.
set clock_leaf_tolerance 20 ;# ps from the mean register latency at the slow corner
set clock_retap_reach 150 ;# um from a leaf buffer to the driver of its new trunk net
set clock_wire_delay 0.15 ;# ps per um of M5 clock wire with a buffer load, slow corner
set clock_retap_max_pads 14
set clock_macro_advance 60 ;# ps ahead of the mean at the slow corner, for register file clock pins
set clock_straggler_tolerance 40 ;# ps from the mean register latency at the slow corner
set clock_straggler_reach 40 ;# um from a register to the driver of its new leaf
set clock_retap_passes 6
set clock_leaf_slew 90 ;# ps at SS at a register clock pin, about 60 ps at the typical corner
set clock_trunk_rule clock_trunk
set clock_gate_cluster_size 20 ;# registers, one leaf cluster
set clock_gate_cell ICGx4_ASAP7_75t_L
set hold_margin 10 ;# ps, for the drop from block to flat timing
# The dont-use list bars every cell below x1 drive, the HB delay cells among them. Hold repair takes the two
# smallest back, because one delay cell does the work of two BUFx2 on a register file input. The resizer picks
# the cell with the most delay per area, and with HB4xp67 free it put one (about 100 ps at SS) on paths that
# lacked a few ps of hold, three of them on the worst setup path of run r04.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}
set hold_setup_margin 20 ;# ps of setup slack that a hold cell must leave
set setup_repair_tns 20 ;# percent of violating endpoints worked on
set eco_hold_margin 5 ;# ps, on extracted parasitics

# ROUTING
# Adjustments follow the congestion report at global route. M2 and M3 carry most pin access.
set route_layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set route_congestion_iterations 100
set route_setup_repair_tns 0 ;# worst path only, since the wide repair is done after the tree

# FINISHING
# The filler placer matches each gap to the threshold implant beside it, so every flavour in use has fillers.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fakeregfile_.*} ;# the register files have no layout in the kit
set klayout_tech $platform_dir/KLayout/asap7.lyt
set rc_rules $platform_dir/rcx_patterns.rules

# STAGE REPORT
# Cells, clock latency and skew at each corner, setup at the slow corner and hold at the fast one.
proc write_stage_report {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_count 0
  set cell_area 0.0
  set clock_buffers 0
  set hold_buffers 0
  set hold_area 0.0
  set hold_near_critical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      incr clock_buffers
    } elseif {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      set slack [get_property [get_pins [$inst getName]/Y] slack_max]
      if {[string is double -strict $slack] && $slack < 50} {
        incr hold_near_critical
      }
    }
  }

  set report [open $file_name w]
  puts $report [format "%-34s %10d" "cells" $cell_count]
  puts $report [format "%-34s %10.1f um2" "cell area" $cell_area]
  puts $report [format "%-34s %10d" "clock tree buffers" $clock_buffers]
  puts $report [format "%-34s %10d" "hold buffers" $hold_buffers]
  puts $report [format "%-34s %10.1f um2" "hold buffer area" $hold_area]
  puts $report [format "%-34s %10d" "hold buffers under 50 ps of setup" $hold_near_critical]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    set skews [sta::redirect_string_end]
    foreach clock {clk aclk} {
      sta::redirect_string_begin
      report_clock_latency -scenes $corner -clocks $clock -digits 1
      set text [sta::redirect_string_end]
      regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> low high
      regexp -line {^\s*([-\d.]+) skew$} $text -> spread
      puts $report [format "%-34s %10s ps, spread %s ps" "$clock latency at $corner" "$low..$high" $spread]
      if {[regexp "Clock $clock\n(.*?) setup skew" $skews -> block]} {
        puts $report [format "%-34s %10s ps" "$clock setup skew at $corner" [lindex $block end]]
      }
    }
  }
  foreach {corner side label} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-34s %10.1f ps" "$label WNS at $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $report [format "%-34s %10.1f ps" "$label TNS at $corner" \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $report
}

# REGISTER LATENCY BY GROUP
# Registers are grouped by what clocks them, the free tree or a clock gate, and those on port paths are
# counted apart, because sign-off holds them within 5% of the period (44 ps on clk) of the mean arrival.
# Latencies are those that the port budgets are set against, midway between early and late.
proc clock_gate_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_registers {} {
  set names {}
  set inputs [lmap port [get_ports {tri_* quad_* s_axi_*} -filter "direction == input"] {sta::get_port_pin $port}]
  set outputs [lmap port [get_ports {tri_* quad_* kill_* s_axi_*} -filter "direction == output"] {sta::get_port_pin $port}]
  foreach pin [concat [sta::find_fanout_pins $inputs 1 1 0 0 0 0] [sta::find_fanin_pins $outputs 1 1 0 0 0 0]] {
    set cell [$pin instance]
    if {$cell ne "NULL" && $cell ne [sta::top_instance]} {
      dict set names [sta::get_full_name $cell] 1
    }
  }
  return $names
}

proc register_latencies {} {
  set ports [port_registers]
  set rows {}
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set inst_name [sta::get_full_name [$pin instance]]
      set gate [clock_gate_of [[sta::sta_to_db_pin $pin] getNet]]
      set offsets {}
      dict for {corner time} $corners {
        dict set offsets $corner [expr {($time - [dict get $means $corner]) * 1e12}]
      }
      lappend rows [list $clock $inst_name $gate [dict exists $ports $inst_name] $offsets \
        [dict map {corner time} $corners {expr {$time * 1e12}}]]
    }
  }
  return $rows
}

proc report_register_latency {file_name} {
  set rows [register_latencies]
  set report [open $file_name w]
  puts $report [format "%-6s %-6s %-8s %7s %9s %9s %9s" clock corner group count min mean max]
  foreach clock {clk aclk} {
    foreach corner {slow fast} {
      foreach group {free gated port all} {
        set values {}
        foreach row $rows {
          lassign $row row_clock name gate port offsets latencies
          if {$row_clock ne $clock} {
            continue
          }
          if {($group eq "free" && $gate ne "") || ($group eq "gated" && $gate eq "") || ($group eq "port" && !$port)} {
            continue
          }
          lappend values [dict get $latencies $corner]
        }
        if {![llength $values]} {
          continue
        }
        puts $report [format "%-6s %-6s %-8s %7d %9.1f %9.1f %9.1f" $clock $corner $group [llength $values] \
          [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
          [tcl::mathfunc::max {*}$values]]
      }
    }
  }
  puts $report "\nport registers farthest from the mean (ps, slow and fast)"
  set ranked {}
  foreach row $rows {
    lassign $row clock name gate port offsets
    if {$port} {
      set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
      lappend ranked [list $worst $clock $name $gate [dict get $offsets slow] [dict get $offsets fast]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 24] {
    lassign $entry worst clock name gate slow fast
    puts $report [format "%-5s %8.1f %8.1f  %s %s" $clock $slow $fast $name [expr {$gate ne "" ? "(behind $gate)" : ""}]]
  }
  puts $report "\nclock gates by mean register offset at the slow corner (ps)"
  set gates {}
  foreach row $rows {
    lassign $row clock name gate port offsets
    if {$gate ne ""} {
      dict lappend gates $gate [dict get $offsets slow]
    }
  }
  set ranked {}
  dict for {gate values} $gates {
    lappend ranked [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] $gate]
  }
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    puts $report [format "%8.1f %5d  %s" {*}$entry]
  }
  close $report
}

source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set views_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $views_dir $build_dir/reports

# Each session writes one view set at one CORNER (slow or fast): VIEW is model for the timing model and
# parasitics, or a mode name for that mode's constraints.
set view $::env(VIEW)
set corner $::env(CORNER)
set corner_tag [dict get {slow ss fast ff} $corner]
set design gunwale_hsr
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# CORNER LIBRARIES
# One corner per session. With both loaded, the fast model would get the slow clock-to-output, and the port
# budgets would count from another register than the one sign-off takes at each corner.
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}

# PARASITICS
# The finishing stage extracted the final database with the kit's one set of rules, so both corners read
# that SPEF. Extracting again here would also drop the router's patches before the abstract is written.
set spef_file $build_dir/6_final.spef
read_spef $spef_file

if {$view eq "model"} {
  file copy -force $spef_file $views_dir/${design}_$corner_tag.spef

  # CONSTRAINTS FOR THE MODEL
  # The clock ports keep no driving cell here. write_timing_model would otherwise count that cell's delay
  # into every arc, and the top would read hold from this block about 25 ps better than it is.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk aclk}} {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # PORTS ON THE REGISTER FILES
  # A port whose first or last register is a register file gets arcs from that macro's typical-only model.
  set macro_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk aclk} || [get_property $port direction] ni {input output}} {
      continue
    }
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
      set reached [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0]
    } else {
      set reached [sta::find_fanin_pins [list $pin] 1 1 0 0 0 0]
    }
    foreach other $reached {
      set inst [$other instance]
      if {$inst ne "NULL" && [get_property $inst ref_name] in [list $bank_master $queue_master]} {
        regsub {\[\d+\]$} $name {} bus
        if {$bus ni $macro_ports} {
          lappend macro_ports $bus
        }
        break
      }
    }
  }

  # TIMING MODEL
  # The model carries the clock tree's latency, and none from the source.
  set_clock_latency -source 0 [all_clocks]
  set lib_file $views_dir/${design}_$corner_tag.lib
  write_timing_model -library_name ${design}_$corner_tag -cell_name $design $lib_file

  # MODEL NOTE
  set corner_name [dict get {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"} $corner]
  set note "$design at $corner_name, from the routed database with extracted parasitics, func mode."
  if {[llength $macro_ports]} {
    append note " Estimate: the arcs of [join $macro_ports {, }] rest on the register files'\
      typical-only model."
  } else {
    append note " No port arc starts or ends at a register file, so none rests on their typical-only model."
  }
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp -indices {comment\s*:\s*"";} $text span]} {
    error "no library comment in $lib_file"
  }
  set text [string replace $text {*}$span "comment : \"$note\";"]
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  puts "MODEL NOTE $note"

  if {$corner eq "slow"} {
    # LEF ABSTRACT
    # Every routing layer below the supply pin layer is blocked over the whole outline, M8 too because it
    # carries the block's own mesh. The supply pin layer keeps only the VDD and VSS pins, so the core's
    # straps can land on them.
    set lef_file $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      format %.3f [expr {$value / double($dbu)}]
    }]
    set tech [ord::get_db_tech]
    set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
    set obstruction "  OBS\n"
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
        append obstruction "    LAYER [$layer getName] ;\n      RECT  [join $outline] ;\n"
      }
    }
    append obstruction "  END\n"
    set handle [open $lef_file]
    set text [read $handle]
    close $handle
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
      error "no obstruction section in $lef_file"
    }
    set text [string replace $text {*}$span "\n$obstruction"]
    set handle [open $lef_file w]
    puts -nonewline $handle $text
    close $handle

    # NETLIST
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
  }
} else {
  # MODE CONSTRAINTS
  # The mode's own SDC, read on the routed block and written out with the port budgets resolved against its
  # registers, so the integrator needs none of our scripts. The budgets count from the register nearest the
  # mean arrival at this corner, as in sign-off's session for the same mode and corner.
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $views_dir/${design}_${view}_$corner_tag.sdc

  # INTERFACE SLACK
  # Worst setup and hold slack on the paths through each port group and between the two clocks. Skew between
  # the clk and aclk pins at the top comes out of the slack between the clocks. find_timing_paths gives the
  # worst path of each path group, so the least of them is taken.
  proc worst_slack {paths} {
    if {![llength $paths]} {
      return none
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
  }
  set report [open $build_dir/reports/7_interface_slack_${view}_$corner_tag.txt w]
  puts $report [format "%-10s %-7s %6s %14s %14s" group side ports "setup (ps)" "hold (ps)"]
  foreach {group pattern} {
    triangle {tri_*} quad {quad_*} kill {kill_*} register {s_axi_*} scan {scan_*}
  } {
    foreach direction {input output} {
      set ports [get_ports $pattern -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      set ends [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst [lmap side {max min} {worst_slack [find_timing_paths $ends $ports -path_delay $side]}]
      puts $report [format "%-10s %-7s %6d %14s %14s" $group $direction [llength $ports] {*}$worst]
    }
  }
  foreach {from to} {clk aclk aclk clk} {
    set worst [lmap side {max min} {
      worst_slack [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    }]
    puts $report [format "%-18s %6s %14s %14s" "$from to $to" "" {*}$worst]
  }
  close $report
}

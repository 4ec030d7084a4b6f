source flow/layout_settings.tcl
source flow/backend_settings.tcl

set database [expr {[info exists ::env(FIGURES_DB)] ? $::env(FIGURES_DB) : "build/flow/6_final.odb"}]
set spef_file [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [dict get {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"} $corner]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORNER LIBRARIES
# One corner per session, as the views are written. With both corners loaded, the fast corner would take the
# slow delays.
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
set ::clock_tree_built 1

# PARASITICS AND CONSTRAINTS
# The parasitics come before the constraints, because the port budgets count from the register nearest the
# mean clock arrival when the SDC is read. Without a SPEF the wires are estimated from placement, which needs
# the clocks for the clock nets' layer, so the SDC is read once more after the estimate.
if {[file exists $spef_file]} {
  read_spef $spef_file
  read_sdc constraints/func.sdc
  set parasitics "extracted, $spef_file"
} else {
  read_sdc constraints/func.sdc
  set_signal_wire_rc
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_sdc constraints/func.sdc
  set parasitics "estimated from placement, no SPEF at $spef_file"
}
puts "FIGURES $database at $corner_name ($corner), func mode, parasitics $parasitics"

# OUTLINE
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]]]

# INSERTION DELAY
# Measured as the physical check measures it: register clock pins only, midway between early and late.
puts "\n[format "%-6s %9s %10s %14s %12s" clock registers "mean (ps)" "earliest (ps)" "latest (ps)"]"
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies [lmap corners [dict values $pins] {expr {[lindex [dict values $corners] 0] * 1e12}}]
  if {![llength $latencies]} {
    puts [format "%-6s %9s" $clock none]
    continue
  }
  puts [format "%-6s %9d %10.1f %14.1f %12.1f" $clock [llength $latencies] \
    [expr {[lindex [dict values $means] 0] * 1e12}] [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies]]
}

# WORST PATHS
# find_timing_paths gives the worst path of each path group, so the least of them is taken. A path is read at
# once, because the next search frees it. A row without a path prints none.
proc describe {paths} {
  set worst {}
  foreach path $paths {
    if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {![llength $worst]} {
    return [list none ""]
  }
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  return [list [format %.1f [get_property $worst slack]] "$from to $to"]
}

set rows {}
proc add_row {label count setup hold} {
  lassign $setup setup_slack setup_path
  lassign $hold hold_slack hold_path
  lappend ::rows [list $label $count $setup_slack $hold_slack $setup_path $hold_path]
}

# PORT GROUPS
foreach {label pattern direction} {
  "tri inputs" tri_* input
  tri_ready tri_* output
  quad_ready quad_* input
  "quad outputs" quad_* output
  kill_* kill_* output
  "s_axi inputs" s_axi_* input
  "s_axi outputs" s_axi_* output
  scan_in scan_in* input
  scan_out scan_out* output
} {
  set ports [get_ports $pattern -filter "direction == $direction"]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  add_row $label [llength $ports] [describe [find_timing_paths $ends $ports -path_delay max]] \
    [describe [find_timing_paths $ends $ports -path_delay min]]
}

# BETWEEN THE CLOCKS
# Register to register only. Paths start at the clock pins of the launching clock's registers and register
# files and are captured by the other clock. Each endpoint gives one path, so taking one path more than
# there are output ports is enough to pass every port endpoint and reach the worst register.
proc launch_pins {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set path_count [expr {[llength [all_outputs]] + 1}]
foreach {from to} {clk aclk aclk clk} {
  set starts [launch_pins $from]
  set worst {}
  foreach side {max min} {
    set found {}
    foreach path [find_timing_paths -from $starts -to [get_clocks $to] -path_delay $side \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
      if {![[get_property $path endpoint] is_top_level_port]} {
        set found [list $path]
        break
      }
    }
    lappend worst [describe $found]
  }
  add_row "$from to $to" "" {*}$worst
}

# REPORT
puts "\n[format "%-16s %6s %11s %11s" group ports "setup (ps)" "hold (ps)"]"
foreach row $rows {
  puts [format "%-16s %6s %11s %11s" {*}[lrange $row 0 3]]
}
puts "\nworst paths"
foreach row $rows {
  lassign $row label count setup_slack hold_slack setup_path hold_path
  puts [format "%-16s setup %s" $label $setup_path]
  puts [format "%-16s hold  %s" $label $hold_path]
}

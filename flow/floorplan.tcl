source flow/layout_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

# PLATFORM AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design gunwale_hsr
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# SCAN FLOP SWAP
# Flops become scan flops ahead of sizing, so the outline follows the scan netlist.
if {[file exists flow/scan.tcl]} {
  source flow/scan.tcl
  if {[llength [info procs scan_swap_flops]]} {
    scan_swap_flops
  }
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$routed_area / $target_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $outline_grid]
set core_width [expr {$core_height * $aspect_ratio}]
set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $die_margin}] [expr {$core_uy + $die_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $reports/2_floorplan.txt w]
puts $report [format "synthesized cell area      %10.1f um2" $cell_area]
puts $report [format "routed area of run r04     %10.1f um2" $routed_area]
puts $report [format "macro area                 %10.1f um2" $macro_area]
puts $report [format "core area at %.0f%%          %10.1f um2" [expr {$target_utilization * 100}] $core_area]
puts $report [format "core outline               %10.2f x %.2f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]

# MACROS
proc find_macro {pattern master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst [um $::macro_halo] [um $::macro_halo] [um $::macro_halo] [um $::macro_halo]
}

# The wrapper may hold the macro inside a generate block, as in u_zs.u_bank_0.g_macro.u_macro.
set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [find_macro "^u_zs\[./\]u_bank_$bank\[./\](\\w+\[./\])?u_macro\$" $bank_master]
  if {[llength $inst] != 1} {
    error "depth bank $bank: expected one $bank_master, found [llength $inst]"
  }
  lappend banks $inst
}
set scoreboard [find_macro {^u_scoreboard[./]u_tags[./](\w+[./])?u_macro$} $bank_master]
set queue [find_macro {^u_out_queue[./]u_store[./](\w+[./])?u_macro$} $queue_master]
if {[llength $scoreboard] != 1 || [llength $queue] != 1} {
  error "scoreboard or output queue macro not found"
}

set macro_width [expr {[[$scoreboard getMaster] getWidth] / double($dbu)}]
set queue_width [expr {[[$queue getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[$queue getMaster] getHeight] / double($dbu)}]

# Nine macro widths and the channels share the south edge. Each lane channel is twice the gap
# between the backs of neighbouring pairs, and the scoreboard channel equals a lane channel.
set channel [snap_down [expr {($core_width - 9 * $macro_width) / 6.5}] 0.054]
set back_gap [snap_down [expr {$channel / 2}] 0.054]
set pair_pitch [expr {2 * $macro_width + $channel + $back_gap}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$core_lx + $lane * $pair_pitch}]
  place_block [lindex $banks $lane] $x $core_ly MY
  place_block [lindex $banks [expr {$lane + 4}]] [expr {$x + $macro_width + $channel}] $core_ly R0
}
place_block $scoreboard [expr {$core_ux - $macro_width}] $core_ly R0

# The queue sits in the north half on the east edge, below the quad pins with room for the port flops.
set queue_y [snap_down [expr {$core_ly + 0.72 * $core_height - $queue_height / 2}] $macro_y_grid]
place_block $queue [expr {$core_ux - $queue_width}] $queue_y R0

puts $report [format "lane channel               %10.2f um" $channel]
puts $report [format "gap between pairs          %10.2f um" $back_gap]
foreach inst [concat $banks $scoreboard $queue] {
  set box [$inst getBBox]
  puts $report [format "%-30s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# PINS
proc ports_in_order {names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "port $name not found"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

proc spread_pins {pins edge layer from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set die [$::block getDieArea]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$from + ($i + 0.5) * $step}]
    if {$edge eq "north"} {
      set location [list $position [expr {[$die yMax] / double($::dbu)}]]
      set size {0.024 0.192}
    } else {
      set location [list 0 $position]
      set size {0.192 0.024}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

set triangle_pins [ports_in_order {tri_valid tri_ready tri_cmd tri_data}]
set output_pins [ports_in_order {quad_valid quad_ready quad_data kill_valid kill_tag kill_lanes}]
set triangle_end [expr {$core_lx + $triangle_share * $core_width}]
spread_pins $triangle_pins north $north_pin_layer $core_lx $triangle_end
spread_pins $output_pins north $north_pin_layer $triangle_end $core_ux

# West pins run north to south above the bank row, clear of bank 0.
set west_order [lreverse [ports_in_order $west_pins]]
set west_floor [expr {$core_ly + [[[lindex $banks 0] getMaster] getHeight] / double($dbu) + 2 * $macro_halo}]
spread_pins $west_order west $west_pin_layer $west_floor $core_uy

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# DEPTH REGISTER FILE REGION
set coarse_cells {}
set coarse_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_coarse[./]} [string map {\\ {}} [$inst getName]]]} {
    lappend coarse_cells $inst
    set master [$inst getMaster]
    set coarse_area [expr {$coarse_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {![llength $coarse_cells]} {
  error "no cell of u_coarse found in the netlist"
}

# The region hangs from the north edge under the triangle pins, below a strip for the input buffers.
set region_area [expr {$coarse_area / $hiz_region_cell_density}]
set triangle_span [expr {$triangle_end - $core_lx}]
set free_height [expr {$core_height - [[$scoreboard getMaster] getHeight] / double($dbu) - $macro_halo}]
set region_width [expr {$hiz_region_width_share * $triangle_span}]
set region_height [expr {$region_area / $region_width}]
if {$region_height > $hiz_region_height_share * $free_height} {
  set region_height [expr {$hiz_region_height_share * $free_height}]
  set region_width [expr {min($triangle_span, $region_area / $region_height)}]
}
set row_height 0.27
set region_top [snap_down [expr {$core_uy - 4.32}] $row_height]
set region_bottom [snap_down [expr {$region_top - $region_height}] $row_height]
set region_left [snap_down [expr {$core_lx + ($triangle_span - $region_width) / 2}] 0.054]
set region_right [snap [expr {$region_left + $region_width}] 0.054]

set region [odb::dbRegion_create $block $hiz_region_name]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $region_left] [um $region_bottom] [um $region_right] [um $region_top]
set group [odb::dbGroup_create $region $hiz_region_name]
foreach inst $coarse_cells {
  $group addInst $inst
}
set region_actual [expr {($region_right - $region_left) * ($region_top - $region_bottom)}]
puts $report [format "u_coarse cells             %10d (%.1f um2)" [llength $coarse_cells] $coarse_area]
puts $report [format "%-26s %10.2f x %.2f um at (%.2f, %.2f), cell density %.2f" $hiz_region_name \
  [expr {$region_right - $region_left}] [expr {$region_top - $region_bottom}] $region_left $region_bottom \
  [expr {$coarse_area / $region_actual}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
close $report
report_design_area

write_db $build_dir/2_floorplan.odb

source flow/layout_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

read_db $build_dir/3_pdn.odb
foreach lib $slow_libs { read_liberty $lib }
# scan_en stays free while cells are placed and repaired, so its tree is buffered like any other net.
set ::scan_en_free 1
read_sdc $sdc_file
set_clock_uncertainty -setup [expr {25 + $place_skew_allowance}] [get_clocks clk]
set_clock_uncertainty -setup [expr {50 + $place_skew_allowance}] [get_clocks aclk]
set_signal_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIES
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_sites -pad_right $place_pad_sites

# SCAN STITCHING
# Chains are stitched by location, so this waits for global placement.
if {[file exists flow/scan.tcl]} {
  source flow/scan.tcl
  if {[llength [info procs scan_stitch_chains]]} {
    scan_stitch_chains $scan_chain_count $reports/scan_chains.txt
  }
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# Ports are buffered only now, so that the stitched scan ports get their buffers too. Buffering
# also clears the resizer's driver list, which the stitch leaves pointing at removed cells.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# TIMING REPAIR
# SLVT is allowed in the repair only, so that the resizer can speed up the paths that miss; the Vt-mix
# check holds the share to the specification's 32% of cells.
proc repair_setup {} {
  global slvt_pattern dont_use_cells_timing dont_use_cells
  unset_dont_use $slvt_pattern
  set_dont_use $dont_use_cells_timing
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -max_passes 10
  unset_case_analysis [get_ports scan_en]
  set_dont_use $dont_use_cells
}

# REGION MEMBERS
# join_region (flow/layout_settings.tcl) keeps the repair's new buffers inside the region.
set group [$block findGroup $hiz_region_name]
repair_setup
utl::report "region: [join_region $block $group] cells joined"

# LEGALIZATION
# Legalization moved cells of the depth register file loop by enough to cost about 90 ps, so the
# repair runs once more on legal positions and the few cells it touches are legalized again. The
# repaired, not yet legal database is kept, so that a failed legalization can be read from it, and the
# log counts the region's members that lie outside the region before each legalization.
proc report_outside {block group} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || \
        [$bbox yMax] > [$box yMax]} {
      incr outside
    }
  }
  utl::report "region members outside the region: $outside of [llength [$group getInsts]]"
}
write_db $build_dir/4_place_repaired.odb
report_outside $block $group
detailed_placement
estimate_parasitics -placement
repair_setup
utl::report "region: [join_region $block $group] cells joined"
report_outside $block $group
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_place.odb

# REPORTS
# Timing is reported in the functional mode, with scan_en held low as the func SDC holds it, and against the
# specification's uncertainty.
read_sdc $sdc_file
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $reports/4_place.txt w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core area        %10.1f um2" $core_area]
puts $report [format "utilization      %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "instances        %10d" [llength [$block getInsts]]]
set slvt_cells 0
set std_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr std_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
puts $report [format "SLVT share       %10.1f %%" [expr {100.0 * $slvt_cells / $std_cells}]]
puts $report [format "setup WNS        %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS        %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS         %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area

# CONGESTION
# A throwaway global route after the checkpoint is written, for the overflow figures only.
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# PICTURE
save_image -resolution [expr {[[$block getDieArea] dy] / double($dbu) / 1000}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/4_place.png

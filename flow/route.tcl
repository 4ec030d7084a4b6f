source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

read_db $build_dir/5_cts.odb
read_corners
set ::scan_en_free 1
set ::clock_tree_built 1
set_signal_wire_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# GLOBAL ROUTE
# The trial route after placement loaded M2 and M3 to about 40% and left M5 to M7 nearly empty, so the
# lower layers give up the most capacity and push wires upward. Without -allow_congestion the router stops
# on any overflow that its iterations leave.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file $reports/6_global_route_congestion.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
write_stage_report $reports/6_global_route.txt

# REPAIR AT GLOBAL ROUTE
# Wires now have their routed lengths. Cells are repaired only where slack is lost, setup with scan_en low and
# hold with it free, as after the tree. The whole design is then routed again: incremental routing lost count
# of the trunks' non-default tracks during repair (GRT-0228, usage 65535 on one edge).
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$setup_slack < 0} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns $route_setup_repair_tns -skip_last_gasp
    unset_case_analysis [get_ports scan_en]
  }
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  set_dont_use $dont_use_cells
  utl::report "region: [join_region $block [$block findGroup $hiz_region_name]] cells joined"
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations $route_congestion_iterations -verbose \
    -congestion_report_file $reports/6_global_route_congestion_repaired.rpt
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  write_stage_report $reports/6_global_route_repaired.txt
  unset_case_analysis [get_ports scan_en]
}
write_db $build_dir/6_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -save_guide_updates -verbose 1
write_db $build_dir/6_route.odb

# REPORTS
set drc_count 0
if {[file exists $reports/6_route_drc.rpt]} {
  set drc_file [open $reports/6_route_drc.rpt]
  set drc_count [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
  close $drc_file
}
set marker_count 0
foreach category [$block getMarkerCategories] {
  incr marker_count [$category getMarkerCount]
}
check_antennas -report_file $reports/6_route_antenna.txt

set report [open $reports/6_route.txt w]
puts $report [format "%-34s %10d" "router DRC violations" $drc_count]
puts $report [format "%-34s %10d" "DRC markers in the database" $marker_count]
close $report

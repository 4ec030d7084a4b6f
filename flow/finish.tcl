source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

read_db $build_dir/6_recover.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FILL
# Only plain fillers go in after routing, since decap cells there can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "supply pins without a net: [lrange $unconnected 0 9]"
}

# DATABASE, DEF AND NETLIST
# All three are written before anything extracts parasitics, because extraction drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# GDS
set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_log $build_dir/logs/6_final_gds.log
exec klayout -zz -r flow/stream_gds.py \
  -rd tech_file=$klayout_tech \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd in_def=$build_dir/6_final.def \
  -rd design_name=[$block getName] \
  -rd out_file=$build_dir/6_final.gds \
  -rd allow_empty=$gds_allow_empty >& $gds_log
utl::report "GDS: [exec grep -c {^\[INFO\]} $gds_log] notes in $gds_log"

# REPORTS
set fill_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $fill_cells} {
    incr fill_count
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $reports/6_final.txt w]
puts $report [format "%-34s %10.1f um2" "cell area without fill" $cell_area]
puts $report [format "%-34s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %10.1f um2" "core area" $core_area]
puts $report [format "%-34s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %10d" "filler cells" $fill_count]
close $report

# PICTURE
save_image -resolution [expr {[[$block getDieArea] dy] / double($dbu) / 1000}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/6_final.png

# TIMING ON EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
read_corners
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 $rc_rules
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
write_stage_report $reports/6_final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

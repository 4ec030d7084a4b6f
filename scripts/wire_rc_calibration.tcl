# Compares the placement-stage wire estimate with extracted parasitics on one routed database.
#   BUILD=<flow folder with 6_route.odb and 6_route.spef> openroad -no_init -exit -threads 6 \
#     scripts/wire_rc_calibration.tcl
# The SPEF is the one that the ECO stage's first session extracts. For each pair of scale factors on the
# platform's signal wire resistance and capacitance (setRC.tcl), the design is estimated as placement does it,
# and each endpoint that misses setup on the extracted parasitics is compared: mean and standard deviation of
# (estimated slack - extracted slack) at SS in the functional mode. Prints lines that start with CAL.
# Run r08's database gave the figures in flow/layout_settings.tcl (runs/r09_wire_estimate.rst).
source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD)
set scales [expr {[info exists ::env(SCALES)] ? $::env(SCALES) : \
  {1.0 1.0  1.5 1.0  1.0 1.3  1.5 1.3  2.0 1.3  1.5 1.6  2.0 1.6  2.5 1.6  1.0 1.15  1.15 1.07  1.3 1.0  1.2 1.1  1.1 1.1}}]
read_db $build_dir/6_route.odb
foreach lib $slow_libs { read_liberty $lib }
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

proc endpoint_slacks {} {
  set result {}
  foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack] {
    dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}
read_spef $build_dir/6_route.spef
set extracted [endpoint_slacks]
puts [format "CAL extracted: %d endpoints, WNS %.1f" [dict size $extracted] \
  [lindex [lsort -real [dict values $extracted]] 0]]

set file [open $platform_dir/setRC.tcl]
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $file] -> res cap
close $file
foreach {res_scale cap_scale} $scales {
  set_wire_rc -signal -resistance [expr {$res * $res_scale}] -capacitance [expr {$cap * $cap_scale}]
  estimate_parasitics -placement
  set estimated [endpoint_slacks]
  set count 0
  set sum 0.0
  set sum_sq 0.0
  set missing 0
  dict for {endpoint slack} $extracted {
    if {$slack > 0} {
      continue
    }
    if {![dict exists $estimated $endpoint]} {
      # beyond the 4,000 worst estimated endpoints: counted as missing, not as a difference
      incr missing
      continue
    }
    set diff [expr {[dict get $estimated $endpoint] - $slack}]
    incr count
    set sum [expr {$sum + $diff}]
    set sum_sq [expr {$sum_sq + $diff * $diff}]
  }
  set mean [expr {$sum / $count}]
  puts [format "CAL resistance x%.2f capacitance x%.2f: WNS %.1f; %d endpoints, mean %.1f, deviation %.1f, %d not among the worst estimated" \
    $res_scale $cap_scale [lindex [lsort -real [dict values $estimated]] 0] $count $mean \
    [expr {sqrt($sum_sq / $count - $mean * $mean)}] $missing]
}

source flow/layout_settings.tcl

# LIMITS
set planned_utilization 0.53
set utilization_tolerance 0.01 ;# routed database
set slvt_limit 0.32            ;# share of standard cells
set skew_limit 60              ;# ps, at each corner
set insertion_limit 400        ;# ps, latest register clock pin at each corner

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set work_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own_checks/physical"}]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "physical check: $::failures failed"
    exit 1
  }
  puts "physical check: all passed"
  exit 0
}

if {![file exists $database]} {
  result database 0 "$database not built yet"
  foreach name {utilization vt_mix clock_tree} {
    result $name 0 "no database"
  }
  finish
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL CLASSES
# Fill, decap and taps count neither in utilization nor in the Vt mix.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set slvt_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(DECAP|FILL|TAPCELL)} $name]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f + macros %.0f um2 over core %.0f um2), target %.0f%% +/- %.0f points, %s" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $planned_utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {$routed ? "routed" : "not routed yet"}]]

# VT MIX
set slvt_share [expr {$cell_count ? double($slvt_count) / $cell_count : 1.0}]
result vt_mix [expr {$cell_count > 0 && $slvt_share <= $slvt_limit}] \
  [format "SLVT %.1f%% of cells (%d of %d, %.1f%% of cell area), limit %.0f%%" [expr {100 * $slvt_share}] \
    $slvt_count $cell_count [expr {$cell_count ? 100 * $slvt_area / $cell_area : 0}] [expr {100 * $slvt_limit}]]

# CLOCK TREE
# Skew and insertion delay mean nothing on ideal clocks, so a database without clock tree buffers
# fails here until the tree is built.
if {!$clock_buffers} {
  result clock_tree 0 "not built yet: no clock tree buffer in $database"
  finish
}
result clock_tree 1 "$clock_buffers clock tree buffers"

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_nldm_ _FF_nldm_} $lib]
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The routed database is extracted. Before routing, wires are estimated from placement, with the
# clock nets on the layer that the tree is routed on.
file mkdir $work_dir
source $platform_dir/setRC.tcl
if {$routed} {
  set spef $work_dir/[file rootname [file tail $database]].spef
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Skew is the spread of register clock latency within each clock, and insertion delay is its latest register
# clock pin. Latency is taken midway between early and late, as the port budgets take it. Clock gates and
# register files are left out, because both are clocked ahead of the registers on purpose.
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    result "clock $clock" 0 "no register latency measured"
    continue
  }
  set latencies {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend latencies $corner [expr {$time * 1e12}]
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $latencies $corner]} {
      result "skew $clock $corner" 0 "no latency at the $corner corner"
      continue
    }
    set values [dict get $latencies $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    result "skew $clock $corner" [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps over %d registers (%.1f to %.1f ps), limit %d ps, %s" [expr {$high - $low}] \
        [llength $values] $low $high $skew_limit $parasitics]
    result "insertion $clock $corner" [expr {$high <= $insertion_limit}] \
      [format "latest register clock pin %.1f ps, mean %.1f ps, limit %d ps" $high \
        [expr {[dict get $means $corner] * 1e12}] $insertion_limit]
  }
}

foreach corner {slow fast} {
  set report [open $work_dir/clocks_$corner.txt w]
  sta::redirect_string_begin
  report_clock_latency -scenes $corner -digits 1
  puts $report [sta::redirect_string_end]
  close $report
}

finish

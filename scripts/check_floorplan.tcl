source flow/layout_settings.tcl

# TARGETS
set planned_utilization 0.53
set utilization_tolerance 0.01 ;# of the core
# The tree, hold, repair, ECO and recovery stages add cells after placement, so a placed database is judged
# with this share of its cell area added. Run r19, taps left out: 12,509.2 um2 placed and 13,889.3 um2 routed,
# 11.0% more.
set later_cell_share 0.110
set planned_aspect 2.0
set planned_macros 10
set planned_chains 16
set chain_balance 0.05
set planned_signal_layer M7
set planned_supply_layer M9

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/4_place.odb"}]
set failures 0
set not_judged 0

# OPEN ITEMS
# A miss listed in signoff/pending as check_floorplan.ITEM is printed OPEN and lets the check pass, as
# sign-off does with its own rows. A listed item that passes is printed with a note and does not fail: synthesis
# does not repeat its netlist, so the placed utilization moves by about a point from run to run (54.20% and
# 53.51% on two CI placements of one commit).
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set listed {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> item]} {
      lappend listed $item
    }
  }
  close $file
}
set open_items 0

proc result {name passed detail} {
  if {$name in $::listed} {
    if {$passed} {
      puts [format "%-4s %-20s %s" PASS $name "$detail (listed in $::pending_file, passing in this run)"]
    } else {
      puts [format "%-4s %-20s %s" OPEN $name "$detail (listed in $::pending_file)"]
      incr ::open_items
    }
    return
  }
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc not_applicable {name detail} {
  puts [format "%-4s %-20s %s" N/A $name $detail]
  incr ::not_judged
}

if {![file exists $database]} {
  result database 0 "$database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# A database is placed (no clock tree), built to the tree stage (tree, no wires) or routed.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree 1
    break
  }
}
set stage [expr {$routed ? "routed" : ($tree ? "clock tree built, not routed" : "placed, no clock tree")}]
puts "database $database: $stage"

# OUTLINE AND UTILIZATION
set aspect [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($aspect - $planned_aspect) < 0.01 && $aspect_ratio == $planned_aspect}] \
  [format "core %s x %s um, %.3f to 1" [um [$core dx]] [um [$core dy]] $aspect]

# Fill, decap and taps are left out.
proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
    [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$routed} {
  set later_area 0.0
  set counted [format "routed cells %.1f um2" $cell_area]
} else {
  set later_area [expr {$later_cell_share * $cell_area}]
  set counted [format "placed cells %.1f um2 + %.1f um2 (%.1f%%) for later stages" \
    $cell_area $later_area [expr {100 * $later_cell_share}]]
}
set utilization [expr {($cell_area + $later_area + $macro_area) / $core_area}]
set judged [format "%.2f%%: %s + macros %.1f um2 over core %.1f um2, without fill, decap and taps;\
 target %.0f%% +/- %.0f point" [expr {100 * $utilization}] $counted $macro_area $core_area \
  [expr {100 * $planned_utilization}] [expr {100 * $utilization_tolerance}]]
if {$tree && !$routed} {
  not_applicable utilization [format "cells %.1f um2: the share for later stages counts from placement,\
 and this database has the tree and its hold cells but not the ECO's" $cell_area]
} else {
  result utilization [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance &&
      $target_utilization == $planned_utilization}] $judged
}

# MACROS
result macro_count [expr {[llength $macros] == $planned_macros}] "[llength $macros] macros, $planned_macros planned"

set misses {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend misses "[$inst getName] [$inst getOrient]"
  }
}
result orientation [expr {![llength $misses]}] \
  [expr {[llength $misses] ? [join $misses ", "] : "all macros in R0, MY, MX or R180"}]

set misses {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax] &&
      [$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    lappend misses [$inst getName]
  }
}
result flush_edge [expr {![llength $misses]}] \
  [expr {[llength $misses] ? "off every core edge: [join $misses {, }]" : "every macro touches a core edge"}]

# The lane channel lies between bank p (pins east) and bank p+4 (pins west) on the south edge.
set misses {}
set banks [dict create]
foreach inst $macros {
  if {[regexp {^u_zs[./]u_bank_([0-7])[./](?:\w+[./])?u_macro$} [string map {\\ {}} [$inst getName]] -> bank]} {
    dict set banks $bank $inst
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $banks $lane] || ![dict exists $banks [expr {$lane + 4}]]} {
    lappend misses "lane $lane banks not found"
    continue
  }
  set west [dict get $banks $lane]
  set east [dict get $banks [expr {$lane + 4}]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" ||
      [[$west getBBox] xMax] >= [[$east getBBox] xMin] ||
      [[$west getBBox] yMin] != [$core yMin] || [[$east getBBox] yMin] != [$core yMin]} {
    lappend misses "lane $lane"
  }
}
result bank_pairs [expr {![llength $misses]}] \
  [expr {[llength $misses] ? [join $misses ", "] : "four facing pairs on the south edge"}]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set misses {}
foreach inst $macros {
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
    lappend misses "[$inst getName] has no halo of $macro_halo um"
  }
}
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr placed_cells
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend misses "[$inst getName] inside the keep-out of $macro"
    }
  }
}
result keepout [expr {![llength $misses]}] \
  [expr {[llength $misses] ? "[llength $misses] misses, first [lindex $misses 0]" :
    "every macro has a $macro_halo um halo, none of the $placed_cells placed cells in it"}]

# PINS
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set misses {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $bterm
  if {![llength [$bterm getBPins]]} {
    lappend misses "[$bterm getName] has no pin"
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[regexp {^(tri|quad|kill)_} $name]} {
    set wanted north
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend misses "$name on $side"
  }
}
result pin_sides [expr {![llength $misses]}] \
  [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 4] {, }]" :
    "tri_, quad_, kill_ north, s_axi_, clocks, resets and scan_ west"}]

# North edge order: every triangle pin west of every quad pin, and every quad pin west of every kill pin.
set misses {}
set previous_max -1
set previous_group ""
foreach group {tri quad kill} {
  set xs {}
  foreach bterm $signal_pins {
    if {[string match ${group}_* [$bterm getName]] && [llength [$bterm getBPins]]} {
      lappend xs [pin_x $bterm]
    }
  }
  if {![llength $xs]} {
    lappend misses "no ${group}_ pin"
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  if {$low <= $previous_max} {
    lappend misses "${group}_ overlaps ${previous_group}_ at x [um $low]"
  }
  set previous_max [tcl::mathfunc::max {*}$xs]
  set previous_group $group
}
result pin_order [expr {![llength $misses]}] \
  [expr {[llength $misses] ? [join $misses ", "] : "north edge west to east: tri_, quad_, kill_"}]

# LAYERS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_signal [lsearch $layer_order $planned_signal_layer]
set misses {}
if {$max_routing_layer ne $planned_signal_layer || [lsearch $layer_order $min_routing_layer] < 0} {
  lappend misses "flow routes signals on $min_routing_layer to $max_routing_layer"
}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_signal} {
        lappend misses "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result signal_layers [expr {![llength $misses]}] \
  [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 4] {, }]" :
    "flow routes signals on $min_routing_layer to $max_routing_layer, signal pins on M7 or below"}]

# A via that reaches M8 counts as a miss too.
if {$routed} {
  set misses {}
  set wired 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr wired
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [[$decoder getLayer] getName]
      if {[lsearch $layer_order $layer] > $top_signal} {
        lappend misses "[$net getName] wired on $layer"
        break
      }
    }
  }
  result signal_wires [expr {![llength $misses]}] \
    [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 4] {, }]" :
      "$wired routed signal nets on M7 or below"}]
} else {
  not_applicable signal_wires "no routed wires in this database"
}

set misses {}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend misses "$supply has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $planned_supply_layer} {
        lappend misses "$supply pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
result supply_pins [expr {![llength $misses]}] \
  [expr {[llength $misses] ? [join [lsort -unique $misses] ", "] : "VDD and VSS pins on $planned_supply_layer"}]

# DEPTH REGISTER FILE REGION
# Every cell of u_coarse is a member of the region's group. Placement, the tree stage, the repair at global
# route and the ECO also join their new buffers inside the region to it (join_region), and each member must
# lie inside. Other cells inside the region are counted but not judged.
proc inside_region {inst boxes} {
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set region [$block findRegion $hiz_region_name]
set group [$block findGroup $hiz_region_name]
set misses {}
set coarse_count 0
set joined_count 0
set others_inside 0
if {$region eq "NULL" || ![llength [$region getBoundaries]] || $group eq "NULL"} {
  lappend misses "no region or group $hiz_region_name"
} else {
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set coarse [regexp {^u_coarse[./]} [string map {\\ {}} [$inst getName]]]
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $hiz_region_name}]
    set inside [expr {[$inst isPlaced] && [inside_region $inst $boxes]}]
    if {$coarse} {
      incr coarse_count
      if {!$member} {
        lappend misses "[$inst getName] not a member"
      } elseif {!$inside} {
        lappend misses "[$inst getName] outside"
      }
    } elseif {$member} {
      incr joined_count
      if {!$inside} {
        lappend misses "[$inst getName] (joined) outside"
      }
    } elseif {$inside && ![physical_only $master]} {
      incr others_inside
    }
  }
  if {!$coarse_count} {
    lappend misses "no cell of u_coarse"
  }
}
result hiz_region [expr {![llength $misses]}] \
  [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 4] {, }]" :
    "all $coarse_count cells of u_coarse and $joined_count joined buffers inside $hiz_region_name;\
 $others_inside other cells inside, not judged"}]

# SCAN CHAINS
# A chain is traced from scan_in[i] through buffers, inverters, delay cells and lockup latches to a scan
# input, and on from each flop's output to the next scan input or to scan_out[i].
proc scan_next {net depth} {
  if {$depth > 32} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|HB|DLL)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_next [$output getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set lengths {}
set misses {}
set chained 0
if {$scan_chain_count != $planned_chains} {
  lappend misses "flow stitches $scan_chain_count chains"
}
for {set chain 0} {$chain < $planned_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend misses "scan_in\[$chain\] missing"
    continue
  }
  set length 0
  set step [scan_next [$port getNet] 0]
  set visited [dict create]
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[dict exists $visited $flop]} {
      break
    }
    dict set visited $flop 1
    incr length
    set step {}
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set step [scan_next [$iterm getNet] 0]
      }
    }
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$chain\]"} {
    lappend misses "chain $chain breaks after $length flops"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {[llength $lengths] == $planned_chains && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {($longest - $shortest) > $chain_balance * $longest} {
    lappend misses "lengths $shortest to $longest"
  }
  if {$chained != $scan_flops} {
    lappend misses "$chained of $scan_flops scan flops on chains"
  }
  set detail "$planned_chains chains of $shortest to $longest flops, $chained of $scan_flops scan flops"
} else {
  lappend misses "no stitched chains"
  set detail ""
}
result scan_chains [expr {![llength $misses]}] \
  [expr {[llength $misses] ? [join [lrange $misses 0 4] ", "] : $detail}]

set unjudged [expr {$not_judged ? ", $not_judged not applicable" : ""}]
set unmet [expr {$open_items ? ", $open_items open" : ""}]
if {$failures} {
  puts "floorplan check: $failures failed$unmet$unjudged"
  exit 1
}
puts "floorplan check: [expr {$open_items ? "no other item failed" : "all passed"}]$unmet$unjudged"
exit 0

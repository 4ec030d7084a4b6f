source flow/layout_settings.tcl
source flow/backend_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports $build_dir/reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $reports

read_db $build_dir/4_place.odb
read_corners
# scan_en stays free, so shift paths through the scan multiplexers get hold repair too.
set ::scan_en_free 1
read_sdc $sdc_file
set_signal_wire_rc
# The tree is routed on M5 and above, where wires have about a third of the platform's clock resistance.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# REGISTER FILE CLOCK PINS
# Left on the net, the register files would get a macro tree of their own and be clocked well ahead of the
# flops around them, which costs hold buffers on every input. Their clock pins come off the net here and
# join the register tree once it is built.
set macro_clock_pins {}
set macro_pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend macro_clock_pins $inst [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
    incr macro_pin_count
  }
}
if {$macro_pin_count != 20} {
  error "expected 20 register file clock pins, found $macro_pin_count"
}

# CLOCK GATE CLUSTERS
# A gate with more registers than one leaf cluster holds is split by location. Its registers are bisected
# along the longer side of their box until each part fits a cluster, and every part but the first gets a copy
# of the gate on the same clock, enable and test enable. Each gate then stands among its registers and clocks
# them directly, where a wide gate needs a subtree of its own that reaches its registers one or two buffer
# levels after the free registers.
proc bisect_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
  set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -command [list compare_position $axis] $sinks]
  # Parts stay whole multiples of the cluster size where they can, so no cluster is left nearly empty.
  set parts [expr {int(ceil([llength $sinks] / double($size)))}]
  set cut [expr {int(round(double([llength $sinks]) * ($parts / 2) / $parts))}]
  return [concat [bisect_sinks [lrange $ordered 0 [expr {$cut - 1}]] $size] \
    [bisect_sinks [lrange $ordered $cut end] $size]]
}

proc compare_position {axis first second} {
  return [expr {[lindex [$first getAvgXY] $axis] - [lindex [$second getAvgXY] $axis]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
set gates_split 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $clock_gate_cluster_size} {
    continue
  }
  set parts [bisect_sinks $sinks $clock_gate_cluster_size]
  set index 0
  foreach part $parts {
    set x 0
    set y 0
    foreach sink $part {
      lassign [$sink getAvgXY] -> sink_x sink_y
      incr x [expr {$sink_x / [llength $part]}]
      incr y [expr {$sink_y / [llength $part]}]
    }
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        $sink disconnect
        $sink connect $net
      }
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $copy
      }
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr gates_split
}
utl::report "Clock: $gates_split clock gates split into $gate_copies more copies of at most $clock_gate_cluster_size registers"

# Every gate now drives one leaf cluster, so it gets the drive of the smallest leaf buffer. Synthesis left
# them all at x1, whose leaves came out 55 to 65 ps late behind gates with a full cluster.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates_sized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr gates_sized
  }
}
utl::report "Clock: $gates_sized clock gates sized to $clock_gate_cell"
detailed_placement

# CLOCK TREE
# With two corners loaded the tree builder finds no layout for its dummy loads (CTS-0118), so it balances
# without them. Levels are balanced across the clock gates.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# A buffer on the clock net, whatever placed it: the tree builder's clock buffers, and also the wire buffers
# (BUFx24 and others) that its long-wire repair inserts. In run r05 the walk below followed only the tree
# builder's buffer list, so it stopped at one such buffer (wire13308) and never saw the eight leaves behind it:
# the triangle input's main entry at the left edge, whose 140 registers stayed about 60 ps late at every stage.
proc is_clock_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# The buffers and nets below a source net, as lists of leaf nets (those that reach a sink) and trunk nets.
proc clock_tree_nets {root} {
  set leaves {}
  set trunks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          incr buffered
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    } elseif {$buffered} {
      lappend trunks $net
    }
  }
  return [list $leaves $trunks]
}

# REGISTER FILE CLOCKS ON THE REGISTER TREE
# Each register file gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest leaf buffer of flops. It then sees the latency of the flops around it. Leaves that feed clock
# gates are passed over, because they lie a gate and a subtree ahead of the flops. A leaf buffer of the
# flops would slew badly with the two 25 fF clock pins added.
proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

set macro_index 0
dict for {inst pins} $macro_clock_pins {
  set pin_x 0
  set pin_y 0
  foreach entry $pins {
    set box [[lindex $entry 0] getBBox]
    incr pin_x [expr {[$box xCenter] / [llength $pins]}]
    incr pin_y [expr {[$box yCenter] / [llength $pins]}]
  }
  set source_name [lindex $pins 0 1]
  lassign [clock_tree_nets [$block findNet $source_name]] leaves
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || ![drives_flops $net]} {
      continue
    }
    lassign [$driver getAvgXY] -> x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the $source_name tree for [$inst getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]

  # The buffer stands just outside the halo on the pins' side, and the legalizer moves it to a site.
  set macro_box [$inst getBBox]
  set side [expr {2 * $pin_x < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [expr {$pin_x + $side * round(($macro_halo + 1.0) * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clock: %s on %s from %s, beside %s" [$inst getName] [$net getName] [$parent getName] \
    [[$best getInst] getName]]
  incr macro_index
}

# MEAN REGISTER LATENCY
# At the slow corner with side max, and at the fast one with side min.
proc mean_register_latency {clock side} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter is_clock] {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# LATE LEAVES
# The tree builder hangs a few leaf clusters of the free registers on a distant tap, the register file buffers
# above sit at the end of a leaf, and it balances gated branches coarsely. Each leaf buffer, register file
# buffer or clock gate whose registers arrive more than the tolerance away from their goal (the mean register
# latency, or for a register file a set time ahead of it) moves to the trunk or clock gate net within reach
# that best makes up the difference, behind as many padding buffers as that net is early. A move stands only
# if the measured arrival comes closer to the goal.
proc net_sink_arrival {net_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc net_driver_arrival {net_name} {
  return [get_property [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] arrival_max_rise]
}

proc retap_candidates {clock} {
  set buffers {}
  set gates {}
  lassign [clock_tree_nets [[ord::get_db_block] findNet $clock]] leaves trunks
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    if {[pure_leaf $net] && ([drives_flops $net] || [string match clknet_macro_* [$net getName]])} {
      lappend buffers [$driver getInst]
    } elseif {![drives_flops $net]} {
      lappend trunks $net
    }
  }
  return [list $buffers $trunks $gates]
}

# The clock input and output of a buffer or a clock gate.
proc clock_input {inst} {
  set input [$inst findITerm A]
  return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
}

proc clock_output {inst} {
  set output [$inst findITerm Y]
  return [expr {$output eq "NULL" ? [$inst findITerm GCLK] : $output}]
}

# The mean arrival of the registers below a net, through clock buffers.
proc tree_sink_arrival {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects [get_nets [$current getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A leaf net that drives clock pins only, so that moving its buffer moves nothing else.
proc pure_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# Register files are clocked ahead of the mean. Their inputs need about 50 ps of hold, and their input and
# read paths have setup slack to spare.
proc leaf_goal {net target} {
  if {[string match clknet_macro_* [$net getName]]} {
    return [expr {$target - $::clock_macro_advance}]
  }
  return $target
}

# The distance in um from a point to the nearest pin of a net, where a tap can join its wire.
proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {$nearest / double([[ord::get_db_block] getDefUnits])}]
}

# Connects the buffer's input to the net through a chain of padding buffers beside it, and returns them.
proc retap_buffer {buffer net pads} {
  set block [ord::get_db_block]
  set input [clock_input $buffer]
  lassign [$input getAvgXY] -> x y
  set created {}
  for {set index 0} {$index < $pads} {incr index} {
    set name clkbuf_retap_$::retap_pad_count
    incr ::retap_pad_count
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_balance_buffer] $name]
    set pad_net [odb::dbNet_create $block clknet_retap_$::retap_pad_count]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    if {[$buffer getGroup] ne "NULL" || [in_region $pad]} {
      [[ord::get_db_block] findGroup $::hiz_region_name] addInst $pad
    }
    lappend created $pad
    set net $pad_net
  }
  $input disconnect
  $input connect $net
  return $created
}

proc remove_pads {pads} {
  foreach pad [lreverse $pads] {
    set net [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
}

# CLOCK BUFFERS IN THE REGION
# The legalizer keeps every cell that is not a member of u_coarse's region out of it. The tree builder puts
# leaf and gate subtree buffers at their sinks' centre, inside the region for u_coarse's registers, and the
# retap passes below measured them there; the final legalization then pushed them out of the region. In run
# r10 the registers behind clock gates of u_coarse.u_hiz (min_clk of g_class[1]) were retapped behind padding
# buffers inside the region and came out of the stage 82 ps after the mean. Every clock buffer inside the
# region joins its group, and the tree is legalized before it is measured; padding buffers join as they are
# made. On r10's placement (trial t16) 573 clock buffers joined, and the register clock pins at SS spread
# over 51.9 ps at the stage's end, against 111.5 ps in r10 and 80.4 ps in r09.
proc in_region {inst} {
  set box [lindex [[[[ord::get_db_block] findGroup $::hiz_region_name] getRegion] getBoundaries] 0]
  set bbox [$inst getBBox]
  return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && \
    [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}
proc join_clock_buffers {} {
  set group [[ord::get_db_block] findGroup $::hiz_region_name]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst getGroup] eq "NULL" && [is_clock_buffer $inst] && [in_region $inst]} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}
utl::report "Clock: [join_clock_buffers] clock buffers joined the region"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set retap_pad_count 0
foreach clock {clk aclk} {
  set retap_count 0
  set straggler_count 0
  set target [mean_register_latency $clock max]
  for {set pass 0} {$pass < $clock_retap_passes} {incr pass} {
    lassign [retap_candidates $clock] buffers trunks gates
    set moves {}
    foreach buffer [concat $buffers $gates] {
      set output [[clock_output $buffer] getNet]
      set input [clock_input $buffer]
      set arrival [tree_sink_arrival $output]
      if {$arrival eq ""} {
        continue
      }
      set offset [expr {$arrival - [leaf_goal $output $target]}]
      if {abs($offset) <= $clock_leaf_tolerance} {
        continue
      }
      set input_pin [get_pins [$buffer getName]/[[$input getMTerm] getName]]
      set wanted [expr {[get_property $input_pin arrival_max_rise] - $offset}]
      lassign [$input getAvgXY] -> x y
      set best ""
      set best_error 0
      set best_pads 0
      foreach trunk $trunks {
        if {[$trunk getFirstOutput] eq "NULL" || $trunk eq [$input getNet]} {
          continue
        }
        set distance [net_distance $trunk $x $y]
        if {$distance > $clock_retap_reach} {
          continue
        }
        set early [expr {$wanted - [net_driver_arrival [$trunk getName]] - $clock_wire_delay * $distance}]
        set pads [expr {max(0, min($clock_retap_max_pads, round($early / $clock_balance_step)))}]
        set error [expr {abs($early - $pads * $clock_balance_step) + $clock_wire_delay * $distance}]
        if {$best eq "" || $error < $best_error || ($error == $best_error && $pads < $best_pads)} {
          set best $trunk
          set best_error $error
          set best_pads $pads
        }
      }
      if {$best ne "" && $best_error < abs($offset) - $clock_leaf_tolerance / 2} {
        lappend moves [list $buffer [$input getNet] $best $best_pads $offset]
      }
    }
    if {![llength $moves]} {
      break
    }
    set applied {}
    foreach move $moves {
      lassign $move buffer old new pads offset
      lappend applied [concat $move [list [retap_buffer $buffer $new $pads]]]
    }
    estimate_parasitics -placement
    foreach move $applied {
      lassign $move buffer old new pads offset created
      set output [[clock_output $buffer] getNet]
      set after [expr {[tree_sink_arrival $output] - [leaf_goal $output $target]}]
      if {abs($after) < abs($offset)} {
        utl::report [format "Clock: %s from %s to %s behind %d pads, %+.1f ps to %+.1f ps from its goal" \
          [$buffer getName] [$old getName] [$new getName] $pads $offset $after]
        incr retap_count
      } else {
        utl::report [format "Clock: %s kept on %s, %+.1f ps from its goal and %+.1f ps on %s behind %d pads" \
          [$buffer getName] [$old getName] $offset $after [$new getName] $pads]
        [clock_input $buffer] disconnect
        [clock_input $buffer] connect $old
        remove_pads $created
      }
    }
    estimate_parasitics -placement
  }
  utl::report "Clock: $retap_count moves of $clock leaf buffers, register file buffers and clock gates, $retap_pad_count padding buffers"

  # STRAGGLERS
  # A register that is still far from the mean, on a leaf that no trunk can bring in time, moves to the nearest
  # leaf within reach whose sinks arrive within the tolerance and which has room. A leaf buffer left without
  # sinks is removed.
  set leaf_loads {}
  lassign [retap_candidates $clock] buffers
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set arrival [net_sink_arrival [$net getName]]
    if {[drives_flops $net] && abs($arrival - $target) <= $clock_leaf_tolerance} {
      dict set leaf_loads $net [llength [$net getITerms]]
    }
  }
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter is_clock] {
    set offset [expr {[get_property $pin arrival_max_rise] - $target}]
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    if {abs($offset) <= $clock_straggler_tolerance || [[[$iterm getInst] getMaster] isBlock] || [clock_gate_of $old] ne "" || \
        [dict exists $leaf_loads $old]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    set best ""
    set best_distance 0
    dict for {net loads} $leaf_loads {
      lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$loads <= $clock_cluster_size + 2 && $distance <= $clock_straggler_reach && \
          ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr leaf_loads $best
    utl::report [format "Clock: %s from %s to %s, %+.1f ps from the mean" [get_full_name $pin] [$old getName] \
      [$best getName] $offset]
    incr straggler_count
    if {[llength [$old getITerms]] == 1} {
      set buffer [[$old getFirstOutput] getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
    }
  }
  estimate_parasitics -placement
  utl::report "Clock: $straggler_count $clock registers moved to another leaf"
}

# LEAF SLEW
# Sign-off holds register clock pins to 60 ps of slew at the typical corner. A leaf buffer whose registers see
# more than the SS equivalent takes the next larger clock buffer, up to BUFx16f.
set upsized 0
set sizes [concat $clock_buffers $clock_root_buffer]
foreach clock {clk aclk} {
  lassign [retap_candidates $clock] buffers
  foreach buffer $buffers {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    set index [lsearch $sizes [[$buffer getMaster] getName]]
    if {$worst > $clock_leaf_slew && $index >= 0 && $index < [llength $sizes] - 1} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
}
estimate_parasitics -placement
utl::report "Clock: $upsized leaf buffers upsized for clock pin slew"

# BALANCE BETWEEN THE CLOCKS
# clk and aclk come from one source and every path between them is timed, but the tree builder balances each
# clock alone. aclk has far fewer registers and a shallower tree, so buffers go in at its port until its mean
# register latency reaches that of clk at either corner. Buffers and wires scale apart between the corners,
# and stopping at the first corner that balances keeps the other within one buffer.
proc latency_deficits {} {
  set deficits {}
  foreach side {max min} {
    lappend deficits [expr {[mean_register_latency clk $side] - [mean_register_latency aclk $side]}]
  }
  return $deficits
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_net [$block findNet aclk]
set balance_count 0
lassign [latency_deficits] slow_deficit fast_deficit
while {$slow_deficit > $clock_balance_step / 2 && $fast_deficit > 0} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_balance_buffer] clkbuf_balance_${balance_count}_aclk]
  set net [odb::dbNet_create $block clknet_balance_${balance_count}_aclk]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin_box [[$block findBTerm aclk] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + round((2.0 + 0.5 * $balance_count) * $dbu)}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr balance_count
  if {$balance_count > 40} {
    error "aclk still short of the clk latency after 40 buffers"
  }
  estimate_parasitics -placement
  lassign [latency_deficits] slow_deficit fast_deficit
}
utl::report [format "Clock: %d buffers on aclk, which trails clk by %.1f ps at the slow corner and %.1f ps at the fast one" \
  $balance_count $slow_deficit $fast_deficit]

# TRUNK RULE
# Trunks get double spacing at minimum width. On ASAP7 a wire of twice the minimum width breaks the deck's
# width rule for even multiples (M4.W.3 to M7.W.3) and leaves M5 edges off their 24 nm grid.
create_ndr -name $clock_trunk_rule \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set trunk_count 0
foreach clock {clk aclk} {
  lassign [clock_tree_nets [$block findNet $clock]] leaves trunks
  foreach net $trunks {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunk_count
  }
}
utl::report "Clock: $trunk_count trunk nets on $clock_trunk_rule"

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again now
# that the tree has latency.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_latency > $reports/5_cts_latency_before_repair.txt

# TIMING REPAIR
# Setup is repaired with scan_en held low, as in the functional mode, because the enable's own paths are never
# timed at speed. Hold is repaired with it free, so shift paths into SI get their buffers too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $dont_use_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# LEGALIZATION
# Repair and hold buffers among u_coarse's cells join its region before they are legalized, and so do the
# clock buffers that the passes above added inside it.
utl::report "Clock: [join_clock_buffers] more clock buffers joined the region"
utl::report "region: [join_region $block [$block findGroup $hiz_region_name]] cells joined"
detailed_placement
check_placement -verbose
write_db $build_dir/5_cts.odb

# REPORTS
# Timing is reported in the functional mode, with scan_en held low as the func SDC holds it.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency.txt
report_register_latency $reports/5_cts_register_latency.txt
report_clock_skew -setup > $reports/5_cts_skew.txt
report_clock_skew -hold >> $reports/5_cts_skew.txt

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/5_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
write_stage_report $reports/5_cts.txt

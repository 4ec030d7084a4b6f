source flow/layout_settings.tcl
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set views_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $views_dir

set design gunwale_hsr
set db_file $build_dir/6_final.odb
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# SIGNAL PINS
# Each pin's edge, layer and centre in um from the die's lower left corner. The position along the edge is x
# on the north and south edges and y on the west and east edges.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  if {[$shape yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$shape yMin] == [$die yMin]} {
    set edge south
    set along $x
  } else {
    error "pin [$bterm getName] is not on the die edge"
  }
  lappend pins [list [$bterm getName] $edge [[$shape getTechLayer] getName] $x $y $along]
}

# PIN LIST
set handle [open $views_dir/${design}_pins.csv w]
puts $handle "pin,edge,layer,x_um,y_um"
foreach pin [lsort -index 0 -dictionary $pins] {
  lassign $pin name edge layer x y
  puts $handle [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $handle

# PIN ORDER BY EDGE
# North and south read west to east, west and east read north to south. Neighbouring bits of one bus in
# index order make one row.
set rows {}
foreach {edge order} {north -increasing west -decreasing east -decreasing south -increasing} {
  set row {}
  foreach pin [lsort -real $order -index 5 [lsearch -all -inline -index 1 $pins $edge]] {
    lassign $pin name edge layer x y along
    set bus $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> bus index
    lassign $row row_bus row_first row_last row_count row_start row_end row_layer row_index
    if {[llength $row] && $bus eq $row_bus && $index ne "" && $row_index ne "" && $index == $row_index + 1 \
        && $layer eq $row_layer} {
      set row [list $bus $row_first $name [expr {$row_count + 1}] $row_start $along $layer $index]
    } else {
      if {[llength $row]} {
        lappend rows [list $edge {*}$row]
      }
      set row [list $bus $name $name 1 $along $along $layer $index]
    }
  }
  if {[llength $row]} {
    lappend rows [list $edge {*}$row]
  }
}

# SUPPLY PINS
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set centres {}
  set layers {}
  set widths {}
  set directions {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getDX] < [$shape getDY]} {
        lappend centres [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        lappend widths [format %.3f [um [$shape getDX]]]
        dict set directions "north to south, at x" 1
      } else {
        lappend centres [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        lappend widths [format %.3f [um [$shape getDY]]]
        dict set directions "west to east, at y" 1
      }
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  set centres [lsort -real $centres]
  lappend supplies [list [$bterm getName] [join [dict keys $layers] ", "] [join [dict keys $directions] "; "] \
    [llength $centres] [lindex $centres 0] [lindex $centres end] [lsort -unique $widths]]
}

# TABLES
# Written as reStructuredText for the integration notes.
set handle [open $views_dir/${design}_pins.rst w]
puts $handle ".. Pin order of $db_file, written by flow/views_pins.tcl.\n"
puts $handle ".. csv-table:: Signal pins"
puts $handle "   :header: edge, pins, layer, count, first (um), last (um)\n"
foreach row $rows {
  lassign $row edge bus first last count start end layer
  set names [expr {$count == 1 ? "``$first``" : "``$first`` to ``$last``"}]
  puts $handle [format "   %s, %s, %s, %d, %.3f, %.3f" $edge $names $layer $count $start $end]
}
puts $handle "\n.. csv-table:: Supply pins"
puts $handle "   :header: net, layer, straps, width (um), run, first (um), last (um)\n"
foreach supply $supplies {
  lassign $supply name layer direction count first last widths
  puts $handle [format "   ``%s``, %s, %d, %s, \"%s\", %.3f, %.3f" $name $layer $count [join $widths "; "] $direction \
    $first $last]
}
close $handle
puts "PINS [llength $pins] signal pins in [llength $rows] rows, [llength $supplies] supply nets"

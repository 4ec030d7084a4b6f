# Writes the outlines that scripts/layout_picture.py draws: die, core, macros, regions, pins and cells.
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "build/flow/6_final.odb"}]
set geometry [expr {[info exists ::env(PICTURE_GEOMETRY)] ? $::env(PICTURE_GEOMETRY) : "build/picture_geometry.txt"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc box_um {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set out [open $geometry w]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# MACROS AND CELLS
# Fill and tap cells are left out, so the picture shows where logic sits.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [string map {\\ {}} [$inst getName]] [box_um [$inst getBBox]]"
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]] && \
            ![string match DECAP* [$master getName]]} {
    puts $out "cell [box_um [$inst getBBox]]"
  }
}

# REGIONS
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [box_um $box]"
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [box_um $box]"
    }
  }
}
close $out

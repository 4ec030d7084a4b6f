# Writes the README's layout picture, 640 pixels wide, from a database.
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "build/flow/6_final.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/layout.png"}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double([$block getDefUnits]) / 640}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture

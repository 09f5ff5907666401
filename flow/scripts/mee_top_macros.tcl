# SLICES
# The four slices stand 2 x 2 around the spine, on the core's edge, with an 11.952 um channel between
# the two of a row. Each one's pin field (its north edge in R0) faces the spine: R0 and MY in the south
# row, MX and R180 in the north row. The channel is a whole number of M5 pitches, so the pins of the
# mirrored copies stay on the top's M5 tracks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge [expr {[[$block getCoreArea] xMin] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[[$inst getMaster] getWidth] / double($dbu)}] [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set slices [instances_of mee_slice]
lassign [size_of [lindex $slices 0]] slice_width slice_height
set east_x [expr {$edge + $slice_width + 11.952}]
set north_y [expr {$die_height - $edge - $slice_height}]
place_macro -macro_name [[lindex $slices 0] getName] -location [list $edge $edge] -orientation R0
place_macro -macro_name [[lindex $slices 1] getName] -location [list $east_x $edge] -orientation MY
place_macro -macro_name [[lindex $slices 2] getName] -location [list $edge $north_y] -orientation MX
place_macro -macro_name [[lindex $slices 3] getName] -location [list $east_x $north_y] -orientation R180

# NODE CACHE
# Four macros at each end of the spine, never turned by 90 degrees, so their M4 supply stripes cross
# the M5 straps. Each turns its pin edge toward the middle, with a 4.32 um routing channel on that side.
set spine_bottom [expr {$edge + $slice_height}]
set spine_top $north_y
set channel 4.32
set node_macros [instances_of fakeram_256x128]
lassign [size_of [lindex $node_macros 0]] node_width node_height
set node_y [expr {0.048 * round(($spine_bottom + $spine_top - $node_height) / 2 / 0.048)}]
for {set k 0} {$k < 4} {incr k} {
  set west_x [expr {$edge + $k * ($node_width + $channel)}]
  set node_east_x [expr {$die_width - $edge - $node_width - $k * ($node_width + $channel)}]
  place_macro -macro_name [[lindex $node_macros $k] getName] -location [list $west_x $node_y] -orientation MY
  place_macro -macro_name [[lindex $node_macros [expr {$k + 4}]] getName] -location [list $node_east_x $node_y] -orientation R0
}

# KEY TABLE
# Back to back in the middle of the spine, each pin edge facing outward to the steering logic.
set key_macros [instances_of fakeram7_128x64]
lassign [size_of [lindex $key_macros 0]] key_width key_height
set key_y [expr {0.048 * round(($spine_bottom + $spine_top - $key_height) / 2 / 0.048)}]
place_macro -macro_name [[lindex $key_macros 0] getName] -location [list [expr {$die_width / 2 - $key_width}] $key_y] -orientation R0
place_macro -macro_name [[lindex $key_macros 1] getName] -location [list [expr {$die_width / 2}] $key_y] -orientation MY

foreach inst [concat $slices $node_macros $key_macros] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}

# KEEP-OUTS
# Standard cells stay in the spine, between the two node-cache groups. The channels between slices and
# the routing channels of the node cache are narrower than a tap row, so the rows there are removed:
# rows outside the spine go, and those inside are cut to the stretch between the groups.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set logic_west [expr {$edge + 4 * ($node_width + $channel)}]
set logic_east [expr {$die_width - $logic_west}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {[$box yMin] / double($dbu)}]
  set row_top [expr {[$box yMax] / double($dbu)}]
  set row_x [expr {[$box xMin] / double($dbu)}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$row_y < $spine_bottom || $row_top > $spine_top} continue
  set first [expr {int(ceil(($logic_west - $row_x) / $site_width))}]
  set last [expr {int(floor(($logic_east - $row_x) / $site_width))}]
  odb::dbRow_create $block $name $site [expr {round(($row_x + $first * $site_width) * $dbu)}] [$box yMin] $orient HORIZONTAL [expr {$last - $first}] [$site getWidth]
}

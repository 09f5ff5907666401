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
# The slices stand in the middle of the die's width, moved by whole multiples of 1.728 um (sites and
# M5 and M7 pitches) from the edge, so that their pins stay on the top's tracks.
set side [expr {1.728 * floor(($die_width - 2 * $edge - 2 * $slice_width - 11.952) / 2 / 1.728 + 1e-6)}]
set west_x [expr {$edge + $side}]
set east_x [expr {$west_x + $slice_width + 11.952}]
set north_y [expr {$die_height - $edge - $slice_height}]
place_macro -macro_name [[lindex $slices 0] getName] -location [list $west_x $edge] -orientation R0
place_macro -macro_name [[lindex $slices 1] getName] -location [list $east_x $edge] -orientation MY
place_macro -macro_name [[lindex $slices 2] getName] -location [list $west_x $north_y] -orientation MX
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
  set node_west_x [expr {$edge + $k * ($node_width + $channel)}]
  set node_east_x [expr {$die_width - $edge - $node_width - $k * ($node_width + $channel)}]
  place_macro -macro_name [[lindex $node_macros $k] getName] -location [list $node_west_x $node_y] -orientation MY
  place_macro -macro_name [[lindex $node_macros [expr {$k + 4}]] getName] -location [list $node_east_x $node_y] -orientation R0
}

# KEY TABLE
# One half above and one below the west group's innermost macro, pins facing the logic. In the
# middle of the spine the two macros stood where every horizontal bus crosses, and the global route
# overflowed on both sides of them.
set key_macros [instances_of fakeram7_128x64]
lassign [size_of [lindex $key_macros 0]] key_width key_height
set key_x [expr {$edge + 4 * ($node_width + $channel) - $channel - $key_width}]
set band_top [expr {$node_y + $node_height}]
set key_north_y [expr {0.048 * round(($band_top + $spine_top - $key_height) / 2 / 0.048)}]
set key_south_y [expr {0.048 * round(($spine_bottom + $node_y - $key_height) / 2 / 0.048)}]
place_macro -macro_name [[lindex $key_macros 0] getName] -location [list $key_x $key_north_y] -orientation MY
place_macro -macro_name [[lindex $key_macros 1] getName] -location [list $key_x $key_south_y] -orientation MY

foreach inst [concat $slices $node_macros $key_macros] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}

# KEEP-OUTS
# Standard cells stay in the spine. The channels between slices and the routing channels of the node
# cache are narrower than a tap row, so the rows there are removed: rows outside the spine go, rows
# beside the node cache are cut to the stretch between the groups, and the rows above and below it
# keep the spine's whole width.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set logic_west [expr {$edge + 4 * ($node_width + $channel)}]
set logic_east [expr {$die_width - $logic_west}]
set halo $::env(MACRO_ROWS_HALO_Y)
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
  if {$row_top <= $node_y - $halo || $row_y >= $node_y + $node_height + $halo} {
    set first [expr {int(ceil(($edge - $row_x) / $site_width))}]
    set last [expr {int(floor(($die_width - $edge - $row_x) / $site_width))}]
    odb::dbRow_create $block $name $site [expr {round(($row_x + $first * $site_width) * $dbu)}] [$box yMin] $orient HORIZONTAL [expr {$last - $first}] [$site getWidth]
    continue
  }
  set first [expr {int(ceil(($logic_west - $row_x) / $site_width))}]
  set last [expr {int(floor(($logic_east - $row_x) / $site_width))}]
  odb::dbRow_create $block $name $site [expr {round(($row_x + $first * $site_width) * $dbu)}] [$box yMin] $orient HORIZONTAL [expr {$last - $first}] [$site getWidth]
}

# LINK MOUTHS
# The slices' link pins and the fabric and DRAM links turn into the spine in the middle of its two
# long edges. Cells there are held to 30% of the rows, so that the wires have room to spread.
set middle_x [expr {$die_width / 2}]
create_blockage -region [list [expr {$middle_x - 110}] $spine_bottom [expr {$middle_x + 110}] [expr {$spine_bottom + 20}]] -max_density 30
create_blockage -region [list [expr {$middle_x - 110}] [expr {$spine_top - 20}] [expr {$middle_x + 110}] $spine_top] -max_density 30

# SOUTH PORT BUFFERS AND REGISTERS
# The DRAM link's port buffers take the first rows of the south mouth, right above their pins
# (mee_top_port_mouth.tcl), and global placement keeps out of them until then. The DRAM response's
# port registers are kept in the rows behind, so that the south inputs reach a flop right after
# crossing the south slices. The density cap above keeps them back from the edge otherwise.
set mouth 4.32
create_blockage -region [list [expr {$middle_x - 110}] $spine_bottom [expr {$middle_x + 110}] [expr {$spine_bottom + $mouth}]]
set region [odb::dbRegion_create $block port_south]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($middle_x - 110) * $dbu)}] [expr {round(($spine_bottom + $mouth) * $dbu)}] [expr {round(($middle_x + 110) * $dbu)}] [expr {round(($spine_bottom + $mouth + 20) * $dbu)}]
set group [odb::dbGroup_create $region port_south]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_merge.port_*} [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr members
  }
}
puts "port_south: $members registers"

# SLICE MACROS
# The slice is drawn with its pin field on the north edge. The two line buffers sit in the north
# corners beside the pin field, and the bitmap and tag macros of each way are stacked below them along
# the side edges. Every macro turns its pin edge (west in R0) toward the logic, so the west ones are
# mirrored. The AES pipeline keeps the whole south end.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place a macro against the west or east core edge with its top at the given height, and return the
# top for the next one below it.
proc place_on_side {inst side top} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  lassign [macro_size $inst] width height
  if {$side eq "west"} {
    set x [expr {[$core xMin] / double($dbu)}]
    set orientation MY
  } else {
    set x [expr {[$core xMax] / double($dbu) - $width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orientation
  return [expr {$top - $height - 2.16}]
}

# line buffers
set core [[ord::get_db_block] getCoreArea]
set core_top [expr {[$core yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set line_buffers [macros_of fakeram7_64x256]
set west_top [place_on_side [lindex $line_buffers 0] west $core_top]
set east_top [place_on_side [lindex $line_buffers 1] east $core_top]

# bitmap words and tags, one way on each side
set bitmap_words [macros_of fakeram_256x64]
set bitmap_tags [macros_of fakeram7_256x34]
set west_top [place_on_side [lindex $bitmap_words 0] west $west_top]
set east_top [place_on_side [lindex $bitmap_words 1] east $east_top]
place_on_side [lindex $bitmap_tags 0] west $west_top
place_on_side [lindex $bitmap_tags 1] east $east_top

foreach inst [concat $line_buffers $bitmap_words $bitmap_tags] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}

source [file join [file dirname [info script]] checks.tcl]
require_env {LEVEL LAYOUT_DEF LAYOUT_LEFS}
require_files [list $::env(LAYOUT_DEF) {*}$::env(LAYOUT_LEFS)]
set level $::env(LEVEL)

# TARGETS
# Aspect ratios and the slice's utilization are reported against their targets. The channel width
# is the one hard limit.
set targets {
  mee_slice {aspect 1.5 utilization 62.0}
  mee_top {aspect 1.2 max_channel 12.0}
}
if {![dict exists $targets $level]} {
  puts "FAIL: no outline targets for level $level"
  exit 1
}
set target [dict get $targets $level]

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
puts [format "figure %s die %.3f x %.3f um, aspect %.3f (target %.2f)" $level $width $height $aspect [dict get $target aspect]]

# UTILIZATION
# Standard cells, taps and macros over the core, as the placement figures count it. Fill and decap
# cells are left out. The top has no utilization target.
if {[dict exists $target utilization]} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "the core of $::env(LAYOUT_DEF) has no area"
    finish "check_outline $level"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "figure %s utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target %.0f%%)" \
    $level $utilization $cell_area $macro_area $core_area [dict get $target utilization]]
}

# CHANNELS
# Slices whose spans overlap in y stand in one row, and the gap between neighbours in a row is the
# channel.
if {[dict exists $target max_channel]} {
  set limit [dict get $target max_channel]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mee_slice"} { lappend slices $inst }
  }
  if {[llength $slices] != 4} {
    fail "[llength $slices] slices placed, not 4"
    finish "check_outline $level"
  }
  set rows {}
  foreach slice [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $slices] {
    set box [$slice getBBox]
    set last [lindex $rows end]
    if {[llength $last] > 0 && [[[lindex $last 0] getBBox] yMax] > [$box yMin]} {
      lset rows end [linsert $last end $slice]
    } else {
      lappend rows [list $slice]
    }
  }
  if {[llength $rows] != 2} {
    fail "slices stand in [llength $rows] rows, not 2"
  }
  set widest 0.0
  foreach row $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set channel [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
      puts [format "figure %s channel %s to %s %.3f um" $level [$left getName] [$right getName] $channel]
      if {$channel < 0} {
        fail "[$left getName] and [$right getName] overlap"
      }
      set widest [expr {max($widest, $channel)}]
    }
  }
  judge outline_channel_$level [expr {$widest <= $limit}] [format "widest channel %.3f um, limit %.0f um" $widest $limit]
}

finish "check_outline $level"

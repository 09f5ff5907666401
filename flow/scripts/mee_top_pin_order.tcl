# SOUTH PIN ORDER
# The south link's pins take their order from global placement. Each pin's register is found
# through buffers and inverters, and the pins are dealt to the row's slots in the order of their
# registers' x, so that every wire crosses the slice straight. In name order, an output's register
# stood up to 230 um east or west of its pin, and placement repair ran the crossing through a
# dozen buffers along the mouth (runs/top-13.rst).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

# register_x NET DIRECTION: mean x of the registers that a port net reaches through repeaters
proc register_x {net direction {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[is_repeater $inst] && $depth < 12} {
        set found [concat $found [register_x [[$inst findITerm A] getNet] out [expr {$depth + 1}]]]
      } else {
        lappend found [lindex [$inst getLocation] 0]
      }
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[is_repeater $inst] && $depth < 12} {
        set found [concat $found [register_x [[$inst findITerm Y] getNet] in [expr {$depth + 1}]]]
      } else {
        lappend found [lindex [$inst getLocation] 0]
      }
    }
  }
  return $found
}

set slots {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || ![string match dram_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] >= $die_middle} continue
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  lappend slots [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$shape getTechLayer] getName] \
                      [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set xs [register_x [$bterm getNet] $direction]
  if {$xs eq {}} {
    set anchor [lindex [lindex $slots end] 0]
  } else {
    set anchor [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  }
  lappend pins [list $anchor [$bterm getName] [lindex [lindex $slots end] 0]]
}
set slots [lsort -integer -index 0 $slots]
set pins [lsort -real -index 0 $pins]

set moved 0
set before 0.0
set after 0.0
foreach slot $slots entry $pins {
  lassign $slot x layer width height
  lassign $entry anchor name old_x
  set before [expr {$before + abs($anchor - $old_x) / $dbu}]
  set after [expr {$after + abs($anchor - $x) / $dbu}]
  if {$x != $old_x} { incr moved }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size [list $width $height] -force_to_die_boundary
}
puts [format "pin order: %d of %d south pins moved, pin to register %.0f um in all before, %.0f after" \
  $moved [llength $pins] $before $after]

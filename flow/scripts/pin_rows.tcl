# Place the ports that match each pattern group, in order, along one die edge between two coordinates.
# Pins alternate between the listed layers and sit on their tracks, so no two neighbours share a layer.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && $name ni $group} {
        lappend group $name
      }
    }
    foreach name [lsort -dictionary $group] {
      lappend names $name
    }
  }
  return $names
}

proc track_near {layer_name position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

proc place_pin_row {edge from to layers groups {gap 0.5}} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]

  set count 0
  foreach patterns $groups {
    incr count [llength [port_names $patterns]]
  }
  set span [expr {$to - $from - $gap * ([llength $groups] - 1)}]
  set step [expr {$span / double($count)}]

  set position $from
  set index 0
  foreach patterns $groups {
    foreach name [port_names $patterns] {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set along [track_near $layer $position]
      set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
      set length [expr {8 * $width}]
      switch $edge {
        north { set location [list $along $die_y1] ; set size [list $width $length] }
        south { set location [list $along $die_y0] ; set size [list $width $length] }
        west  { set location [list $die_x0 $along] ; set size [list $length $width] }
        east  { set location [list $die_x1 $along] ; set size [list $length $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $step}]
      incr index
    }
    set position [expr {$position + $gap}]
  }
}

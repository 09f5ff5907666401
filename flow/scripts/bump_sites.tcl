# BUMP SITES
# VDD and VSS bumps alternate on a 50 um pitch over the whole outline, as a checkerboard centred on the
# die. Each bump lands on the nearest M9 strap of its own net, whose pair runs under every bump column.
proc bump_sites {} {
  set pitch 50.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set sites {}
  set columns [expr {int(floor($width / $pitch))}]
  set rows [expr {int(floor($height / $pitch))}]
  set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      if {($row + $column) % 2 == 0} {
        lappend sites [list VDD $x $y]
      } else {
        lappend sites [list VSS $x $y]
      }
    }
  }
  return $sites
}

# Centre lines of a net's M9 straps, each with its ends: {x y_low y_high}
proc strap_lines {net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend lines [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique -real -index 0 $lines]
}

# The sign-off feed points, one a bump on its own net's nearest strap, as the [power] table of the
# top's configuration takes them. The grid's straps end short of the outer bump rows, so a point
# past a strap's end is taken to that end, which still lies under the bump's 16 um pad. A bump
# without a strap of its net under its pad is an error.
proc write_bump_sources {file_name} {
  set out [open $file_name w]
  foreach net {VDD VSS} {
    set lines [strap_lines $net]
    set points {}
    foreach site [bump_sites] {
      lassign $site site_net x y
      if {$site_net ne $net} continue
      set nearest [lindex $lines 0]
      foreach line $lines {
        if {abs([lindex $line 0] - $x) < abs([lindex $nearest 0] - $x)} { set nearest $line }
      }
      if {$nearest eq ""} {
        error "bump at $x $y has no $net strap under it"
      }
      lassign $nearest strap_x strap_low strap_high
      set strap_y [expr {min(max($y, $strap_low), $strap_high)}]
      if {abs($strap_x - $x) > 8.0 || abs($strap_y - $y) > 8.0} {
        error "bump at $x $y has no $net strap under it"
      }
      lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
  }
  close $out
}

# SOUTH PORT BUFFERS
# Each DRAM port's buffer goes into the first rows of the south mouth, as close above its pin as the
# rows allow, and is held there, so that the port's wire crosses the south slice straight on M7. A
# slice leaves no room for a repeater. The crossing is held through placement and the clock tree,
# because the placement estimate leads it round the slice and gave each about a nanosecond, and
# repair then strung buffers along the mouth. The global route frees it again (mee_top_groute.tcl).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set input_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set output_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set depth 4320

# Mouth rows, nearest the slices first, in the stretch that the floorplan kept clear
set slice_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mee_slice"} continue
  if {[[$inst getBBox] yMin] < $die_middle} { lappend slice_top [[$inst getBBox] yMax] }
}
set mouth_bottom [tcl::mathfunc::max {*}$slice_top]
set mouth_blockage ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == $mouth_bottom && [$box yMax] <= $mouth_bottom + $depth && [$blockage getMaxDensity] == 0} {
    set mouth_blockage $blockage
  }
}
if {$mouth_blockage eq ""} {
  error "port mouth: the floorplan kept no stretch of the mouth clear"
}
set mouth_box [$mouth_blockage getBBox]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $mouth_bottom && [$box yMax] <= [$mouth_box yMax]} { lappend rows $row }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
if {$rows eq {}} {
  error "port mouth: no rows above the south slices"
}

# Taken stretches of each row: its tap cells so far
foreach row $rows {
  set ::taken($row) {}
}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach row $rows {
    if {[[$row getBBox] yMin] == [$box yMin]} {
      lappend ::taken($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# first_free ROW X: the first site-aligned x at or after X where a port buffer fits, two sites
# clear of its neighbours, because detailed placement pads every cell by a site on each side
proc first_free {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set gap [expr {2 * $site}]
  set x [expr {max($x, [$box xMin] + $gap, $::mouth_x0)}]
  set x [expr {[$box xMin] + $site * int(ceil(double($x - [$box xMin]) / $site))}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $::taken($row) {
      lassign $span x0 x1
      if {$x < $x1 + $gap && $x + $width + $gap > $x0} {
        set x [expr {[$box xMin] + $site * int(ceil(double($x1 + $gap - [$box xMin]) / $site))}]
        set moved 1
      }
    }
  }
  if {$x + $width + $gap > min([$box xMax], $::mouth_x1)} { return "" }
  return $x
}

set ::mouth_x0 [$mouth_box xMin]
set ::mouth_x1 [$mouth_box xMax]

# Port buffers in pin order, each in the row that puts it nearest its pin
set port_buffers {}
set buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || ![string match dram_* [$bterm getName]]} continue
  set pin_box [$bterm getBBox]
  if {[$pin_box yMin] >= $die_middle} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    puts "port mouth: [$bterm getName] has no single port buffer and stays as it is"
    continue
  }
  set master [expr {[$bterm getIoType] eq "INPUT" ? $input_master : $output_master}]
  lappend buffers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[lindex $iterms 0] getInst] [$bterm getNet] $master]
}
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry pin_x buffer port_net master
  set width [$master getWidth]
  set wanted [expr {$pin_x - $width / 2}]
  set best ""
  foreach row $rows {
    set x [first_free $row $wanted $width]
    if {$x eq ""} continue
    if {$best eq "" || abs($x - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $row $x]
    }
  }
  if {$best eq ""} {
    error "port mouth: no room left for the buffer of [$port_net getName]"
  }
  lassign $best row x
  $buffer swapMaster $master
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  $port_net setDoNotTouch 1
  lappend ::taken($row) [list $x [expr {$x + $width}]]
  lappend port_buffers $buffer
}

# Timing-driven global placement had buffered each crossing at its far end on the estimate. Those
# buffers go, so that an input's port buffer drives its port register and an output's register
# drives its port buffer.
set removed 0
foreach buffer $port_buffers {
  if {[[[$buffer findITerm Y] getNet] getBTerms] ne ""} {
    # Output: take out single-load buffers ahead of the port buffer.
    set net [[$buffer findITerm A] getNet]
    while {1} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] != 0} break
      if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
      set before [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      [$buffer findITerm A] connect $before
      set net $before
      incr removed
    }
  } else {
    # Input: take out single-load buffers behind the port buffer.
    set net [[$buffer findITerm Y] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} break
      set next [[lindex $loads 0] getInst]
      if {![string match BUF* [[$next getMaster] getName]] || [$next isDoNotTouch]} break
      set next_net [[$next findITerm Y] getNet]
      if {[llength [$next_net getBTerms]] != 0} break
      [$next findITerm A] disconnect
      [$next findITerm Y] disconnect
      foreach iterm [$next_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $next
      odb::dbNet_destroy $next_net
      incr removed
    }
  }
}
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "port mouth: $removed buffers beside them removed"

# Detailed placement keeps every other cell out of the buffers' rows, as it does outside a fence
# region.
set region [odb::dbRegion_create $block port_mouth]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$mouth_box xMin] [$mouth_box yMin] [$mouth_box xMax] [$mouth_box yMax]
set group [odb::dbGroup_create $region port_mouth]
foreach buffer $port_buffers {
  $group addInst $buffer
}

# The mouth's blockage has served global placement.
odb::dbBlockage_destroy $mouth_blockage
puts "port mouth: [llength $port_buffers] port buffers placed"

# Holds a placed level and its flow settings to the floorplan and scan targets. Exits 1 on any miss,
# and on a missing database or configuration.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok: $message"
}

# PENDING ROWS
# A miss listed in signoff/pending as floorplan_WHAT_LEVEL is printed as open and not counted. A
# listed row whose check passes is a failure, so the list stays true.
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file readable $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend pending_keys [lindex [split [string trim $line]] 0]
    }
  }
  close $stream
}
proc fail_or_open {key message} {
  global pending_keys
  if {$key in $pending_keys} {
    puts "OPEN: $message (pending as $key)"
  } else {
    fail $message
  }
}
proc pass_or_stale {key message} {
  global pending_keys
  if {$key in $pending_keys} {
    fail "$message, but $key is still pending"
  } else {
    pass $message
  }
}

foreach name {LEVEL LAYOUT_DB FLOW_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file_name [list $::env(LAYOUT_DB) $::env(FLOW_CONFIG)] {
  if {![file readable $file_name]} {
    puts "FAIL: $file_name can't be read"
    exit 1
  }
}
set level $::env(LEVEL)

# TARGETS
# aspect: die width over height; utilization: cells, taps and macros over the core, and density: cells
# and taps over the rows left free of macros and blockages, both in percent
set targets {
  mee_slice {
    aspect {1.47 1.53} utilization {55 80} density {0 85} chains 8 max_layer M5 supply_pin_layer M6
    pins {{* north}}
    macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x34}
  }
  mee_top {
    aspect {1.10 1.20} utilization {0 100} density {0 80} chains 8 max_layer M7 supply_pin_layer M9
    pins {{fab_* north} {dram_* south} {* west}}
    macros {mee_slice fakeram_256x128 fakeram7_128x64}
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER [dict get $target max_layer]] {
  if {![dict exists $settings $key]} {
    fail "$key is not set in $::env(FLOW_CONFIG)"
  } elseif {[dict get $settings $key] ne $expected} {
    fail "$key is [dict get $settings $key], the target is $expected"
  } else {
    pass "$key $expected"
  }
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
set aspect [expr {[$die dx] / double([$die dy])}]
lassign [dict get $target aspect] low high
if {$aspect < $low || $aspect > $high} {
  fail_or_open floorplan_aspect_$level [format "aspect ratio %.3f outside %.2f to %.2f" $aspect $low $high]
} else {
  pass_or_stale floorplan_aspect_$level [format "die %.2f x %.2f um, aspect ratio %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %d to %d%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# Free row area, after hard blockages and macros with their halos. A partial blockage (a density
# cap) still takes cells, so it counts as free.
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set covers {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} { lappend covers [list [$box xMin] [$box xMax]] }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} { lappend covers [list [$box xMin] [$box xMax]] }
  }
  set free 0
  set position [$row_box xMin]
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover x0 x1
    if {$x0 > $position} { incr free [expr {min($x0, [$row_box xMax]) - $position}] }
    set position [expr {max($position, $x1)}]
    if {$position >= [$row_box xMax]} break
  }
  if {$position < [$row_box xMax]} { incr free [expr {[$row_box xMax] - $position}] }
  set row_area [expr {$row_area + $free * double([$row_box dy]) / $dbu / $dbu}]
}
set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 1000.0}]
lassign [dict get $target density] low high
if {$density < $low || $density > $high} {
  fail_or_open floorplan_density_$level [format "cells fill %.1f%% of the free rows (%.0f um2), outside %d to %d%%" $density $row_area $low $high]
} else {
  pass_or_stale floorplan_density_$level [format "cells fill %.1f%% of the free rows (%.0f um2)" $density $row_area]
}

# MACROS
# No macro is turned by 90 degrees, and each one's pin edge faces the logic.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master_name [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$master_name ni [dict get $target macros]} {
    fail "macro [$inst getName] of $master_name is not in the floorplan"
    continue
  }
  if {$orient ni {R0 MY MX R180}} {
    fail "macro [$inst getName] is turned to $orient"
    continue
  }
  if {$master_name eq "mee_slice"} {
    # The slice's pin field (north in R0) must face the spine.
    set faces_south [expr {$orient in {MX R180}}]
    if {$faces_south != ($centre_y > $middle_y)} {
      fail "slice [$inst getName] in $orient does not face the spine"
    } else {
      pass "slice [$inst getName] in $orient faces the spine"
    }
  } else {
    # An SRAM's pin edge (west in R0) must open onto the core, with no macro or core edge in the
    # first 2 um beside it.
    set probe [expr {round(2 * $dbu)}]
    if {$orient in {MY R180}} {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $probe}] [$box yMax]]
    } else {
      set strip [list [expr {[$box xMin] - $probe}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $strip x0 y0 x1 y1
    set blocked_by ""
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} { set blocked_by "the core edge" }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      set other_box [$other getBBox]
      if {$x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
        set blocked_by [$other getName]
      }
    }
    if {$blocked_by ne ""} {
      fail "macro [$inst getName] in $orient turns its pins to $blocked_by"
    } else {
      pass "macro [$inst getName] in $orient"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
foreach master_name [dict get $target macros] {
  if {[llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master_name]] == 0} {
    fail "no macro of $master_name is placed"
  }
}

# KEEP-OUTS
# No standard cell lies on a macro or on a hard placement blockage. Partial blockages only cap the
# density, and are left out.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blocked [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lappend blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  # Row-end and tap cells stand in every row, blocked or not, and carry no logic.
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach {x0 y0 x1 y1} $blocked {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] at [$inst getLocation] lies in a keep-out" }
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells lie in keep-outs"
} else {
  pass "no cell lies in a keep-out ([expr {[llength $blocked] / 4}] areas)"
}

# PINS
proc pin_side {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set misplaced 0
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set side [pin_side $bterm $die]
  foreach rule [dict get $target pins] {
    lassign $rule pattern wanted
    if {[string match $pattern $name]} break
  }
  dict incr counted $side
  if {$side ne $wanted} {
    incr misplaced
    if {$misplaced <= 5} { puts "  pin $name on the $side edge, wanted $wanted" }
  }
}
if {$misplaced > 0} {
  fail "$misplaced pins are off their edge"
} else {
  pass "pins by edge: $counted"
}

# SUPPLY PINS AND LAYERS
set supply_layer [dict get $target supply_pin_layer]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply net $net_name has no grid"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
  }
  if {$supply_layer ni $layers} {
    fail "$net_name has no straps on $supply_layer (layers [lsort $layers])"
  } else {
    pass "$net_name straps on [lsort $layers]"
  }
}
set signal_layers [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer
}]
set highest [lsearch -exact [lmap layer $signal_layers {$layer getName}] [dict get $target max_layer]]
set over 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set index [lsearch -exact [lmap layer $signal_layers {$layer getName}] [[$box getTechLayer] getName]]
      if {$index > $highest} { incr over }
    }
  }
}
if {$over > 0} {
  fail "$over signal pins lie above [dict get $target max_layer]"
} else {
  pass "signal pins at or below [dict get $target max_layer]"
}

# SCAN CHAINS
# Each scan input leads through SI and QN pins of scan flops, all on one clock, to its scan output.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
    if {$source eq "NULL"} { return "" }
    set net [$source getNet]
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[string match *_sync.* [$inst getName]]} {
      fail "synchroniser flop [$inst getName] is on a chain"
    }
  }
}
# The chain may pass buffers and inverters that repair put in, between the flops and at the ports.
proc chain_reach {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  list $found $ports
}
set chained 0
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set next [lindex [chain_reach $net] 0]
  if {[llength $next] == 0} continue
  if {[llength $next] > 1} {
    fail "scan_in\[$index\] feeds [llength $next] scan inputs"
    continue
  }
  incr chain_count
  set length 0
  set clocks {}
  set inst [lindex $next 0]
  set end ""
  while {$inst ne ""} {
    incr length
    set clock [clock_of $inst]
    if {$clock ni $clocks} { lappend clocks $clock }
    set out [[$inst findITerm QN] getNet]
    set inst ""
    if {$out eq "NULL"} break
    lassign [chain_reach $out] next ports
    if {[llength $next] > 1} {
      fail "a flop of chain $index feeds [llength $next] scan inputs"
      break
    }
    set inst [lindex $next 0]
    foreach port $ports {
      if {[string match scan_out* $port]} { set end $port }
    }
    if {$length > $scan_flops} {
      fail "scan_in\[$index\] runs in a loop"
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end', not at scan_out\[$index\]"
  }
  if {[llength $clocks] != 1} {
    fail "chain $index mixes clocks $clocks"
  }
}
set wanted_chains [dict get $target chains]
if {$chain_count != $wanted_chains} {
  fail "$chain_count scan chains, the target is $wanted_chains"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} elseif {$chain_count > 0} {
  pass "$chain_count chains hold all $scan_flops scan flops, lengths $lengths"
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: passed"
exit 0

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest register clocked from the same root, so the
# macro sits on the register tree.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![string match "BUF*" [$master getName]] && ![string match "clkbuf*" [[$driver getInst] getName]]} {
      return [$net getName]
    }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {}} {
      return [$net getName]
    }
    set net $input
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![string match "clknet_*" [$net getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ([string match "DFF*" $master_name] || [string match "SDF*" $master_name])} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$sinks ne {}} {
    lappend leaf_nets [list $net [clock_root $net] $sinks]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [inst_center [$iterm getInst]] x y
  set best {}
  set best_distance {}
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_root sinks
    if {$leaf_root ne $root} continue
    foreach sink $sinks {
      lassign [inst_center $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "post_cts: no register leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "post_cts: [[$iterm getInst] getName] on [$best getName]"
}

# Port budgets count from the mean clock arrival at the registers, which the constraints measure only
# once the tree stands, so they are read again before the repair that the stock step would do.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_TREE_SETTINGS_TCL)]} {
  source $::env(PNR_TREE_SETTINGS_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement

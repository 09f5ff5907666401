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

# Each SRAM gets a clock buffer of its own beside its pin, fed from the input of the nearest leaf
# buffer of its root. A macro hung straight on a leaf net took a long unbuffered wire, which
# clocked it 260 ps after the registers of that leaf and failed hold on every input.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_root sinks
    if {$leaf_root ne $root} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "post_cts: no register leaf of $root for [$macro getName]"
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $clock_buffer "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, just outside the macro's halo on the side that the pin faces
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 4000}]
  } else {
    set x [expr {[$box xMax] + 3000}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$macro getName] on sram_clknet_$count from [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr count
}
global_connect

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

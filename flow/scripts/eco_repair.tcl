# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT_DB)
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach settings {PNR_TREE_SETTINGS_TCL PNR_ROUTE_SETTINGS_TCL} {
  if {[info exists ::env($settings)]} {
    source $::env($settings)
  }
}

# ROUTED PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# STATE BEFORE REPAIR
# A cell counts as changed when its master, place or orientation differs afterwards, and a net
# when its pins do. Only changed cells may move in legalisation, and only the nets of changed cells
# and changed nets lose their wires.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set block [ord::get_db_block]
set cells_before [cell_state $block]
set nets_before [net_state $block]
set cell_count [dict size $cells_before]

global_route -start_incremental

# SLEW, LOAD, SETUP AND HOLD
# ECO_REPAIRS names the repairs that run, of design (slew and load), setup and hold.
if {"design" in $::env(ECO_REPAIRS)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {"setup" in $::env(ECO_REPAIRS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}
if {"hold" in $::env(ECO_REPAIRS)} {
  set hold_options [expr {[info exists ::env(PNR_HOLD_OPTIONS)] ? $::env(PNR_HOLD_OPTIONS) : ""}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options
}

# LEGALISATION OF CHANGED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_repair: [expr {[llength [$block getInsts]] - $cell_count}] cells added, [llength $locked] kept in place"

# WIRES OF CHANGED NETS
set cells_after [cell_state $block]
set touched [dict create]
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_repair: [dict size $touched] nets changed, wires of $destroyed taken up"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With ECO_REROUTE = signals every signal net loses its wires and is routed again from the guides,
# for a router that stops on pins without access (DRT-1231) round the old wires. Clock nets keep
# theirs, so the tree keeps the latencies that the repair was timed with.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "signals"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_repair: wires of $destroyed signal nets taken up"
}
# A call that leaves violations names their nets in its report. Their wires are taken up and the
# router is called again, up to three times: on top-9 the first call gave up at 32 violations in
# two spine clusters.
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set stream [open $drc_report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $stream]]]
  close $stream
  if {$names eq {}} break
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_repair: round $round left violations on [llength $names] nets, their wires taken up"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The stock final report reads these as the filled database and goes on from there.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

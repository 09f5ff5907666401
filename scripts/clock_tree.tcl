source [file join [file dirname [info script]] checks.tcl]
require_env {LEVEL CLOCK_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC}
require_files [list {*}$::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
set level $::env(LEVEL)

# LINK AND PARASITICS
# At the top the slices are macros, timed by their slow view.
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_spef $::env(CLOCK_SPEF)
check_annotation

# CONSTRAINTS
# Derates are reset to 1 after the mode's constraints, so that the figures are those of the tree
# itself at the slow corner, without the sign-off margin.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# FIGURES
# Insertion delay is the arrival of the active edge at each sink after its edge at the source. Sinks
# are register clock pins and the clock pins of macros (SRAMs and, at the top, the slices), which
# all_registers leaves out where their Liberty has no register. Skew is the spread of the arrivals.
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name !~ *_ASAP7_75t_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { lappend macro_pins $pin }
  }
}

puts [format "%-10s %-10s %7s %7s %9s %9s %9s %9s" level clock sinks macros "min ps" "mean ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
  set sinks [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] { dict set sinks [get_full_name $pin] [list $pin rise $rise_time] }
  foreach pin [all_registers -fall_clock $clock -clock_pins] { dict set sinks [get_full_name $pin] [list $pin fall $fall_time] }
  set macros 0
  foreach pin $macro_pins {
    if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    dict set sinks [get_full_name $pin] [list $pin rise $rise_time]
    incr macros
  }
  set arrivals {}
  dict for {pin_name sink} $sinks {
    lassign $sink pin edge edge_time
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e20} {
      fail "$name has no arrival at $pin_name ($arrival)"
      continue
    }
    lappend arrivals [expr {$arrival - $edge_time}]
  }
  if {[llength $arrivals] == 0} {
    fail "$name reaches no register or macro"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-10s %-10s %7d %7d %9.1f %9.1f %9.1f %9.1f" $level $name [llength $arrivals] $macros $low $mean $high [expr {$high - $low}]]
}

# The skew between related registers, with uncertainty and reconvergence, is printed for reference.
report_clock_skew -digits 1

finish "clock_tree $level"

source [file join [file dirname [info script]] checks.tcl]
require_env {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF}
require_files [list {*}$::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF)]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# LINK
# The slice's Liberty view is not read, so every copy links to the slice's own netlist.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier mee_top

set slices [get_cells -quiet -filter "ref_name == mee_slice" *]
if {[llength $slices] != 4} {
  puts "FAIL: [llength $slices] instances of mee_slice at the top, not 4"
  exit 1
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  set path [get_full_name $slice]
  if {[llength [get_cells -quiet $path/*]] == 0} {
    puts "FAIL: $path links to an empty box, not to the slice netlist"
    exit 1
  }
  read_spef -path $path $::env(SLICE_SPEF)
}

check_annotation

# CONSTRAINTS
# The mode's constraints carry the 5% derates, early and late. Port delays count from the mean clock
# arrival, which the constraints measure only with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLICE EXCEPTIONS
# Outside shift mode the slice's own constraints hold the setup of its scan inputs off, because its
# scan muxes then select the functional input. Each copy gets the same exception, which the top
# alone takes from the slice's view.
if {$mode ne "shift"} {
  foreach slice $slices {
    set_false_path -setup -through [get_pins [get_full_name $slice]/scan_in*]
  }
}

# SLACK
# Setup is judged at the slow corner only, hold at both.
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) >= 1e20} {
    puts "FAIL: no constrained $check path in $mode at the $corner corner ($slack)"
    exit 1
  }
  set key [expr {$check eq "setup" ? "flat_setup_$mode" : "flat_hold_${corner}_$mode"}]
  puts [format "slack %s %.1f ps" $key $slack]
  report_tns -$side -digits 1
  report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 1
}

# ROUTED TIMING
# Setup and hold at one corner with the extracted parasitics and the built clock tree.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# UNROUTED NETS
# Every signal net with a driver and a load must carry wires.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted net [$net getName]"
    }
  }
}
puts "unrouted nets $unrouted"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

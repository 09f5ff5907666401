# PORT BUFFERS
# The stock timing repair after placement removes buffers where it sees fit, and in top-5 it took
# the port buffers of 71 south inputs, which sign-off wants at every port that switches. Holding
# every port buffer through that repair left the router ten faults in the spine (top-7), so a port
# left bare gets a new buffer here instead, beside its first load or its driver.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set clocks {clk ring_clk tck}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set others [$net getITerms]
  if {[llength $others] == 0} continue
  set buffered 0
  foreach iterm $others {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} continue

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_port_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set near [[lindex $others 0] getInst]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
puts "port buffers: $added bare ports buffered again"

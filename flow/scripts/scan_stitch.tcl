# SCAN STITCHING
# Chains are built per clock domain from the placed scan flops. SCAN_CHAINS lists each domain with its
# chain count and first scan port index, as {clock count first}. A domain's flops are cut into vertical
# strips of equal count, and each strip runs down its west half and back up its east half, so a chain
# starts and ends near the scan pins on the spine side.
set block [ord::get_db_block]

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc chain_order {flops} {
  set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set down {}
  set up {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend down [list $flop $x $y]
    } else {
      lappend up [list $flop $x $y]
    }
  }
  set down [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $down]]
  set up [lsort -integer -increasing -index 2 [lsort -integer -index 1 $up]]
  return [lmap entry [concat $down $up] { lindex $entry 0 }]
}

# Synthesis may share the constant net of a tied scan output with other loads, so its tie cell and
# net go only once nothing reads them any more.
proc release_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# A scan output reaches its port through a buffer of its own, placed at the pin, because the port
# buffers were inserted before the chains existed and sign-off wants one at every port.
proc drive_port {block port net} {
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  [$buffer findITerm A] connect $net
  set pin_net [odb::dbNet_create $block "${name}_pin"]
  [$buffer findITerm Y] connect $pin_net
  $port connect $pin_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# flops by domain
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
}
dict for {clock flops} $by_clock {
  puts "scan: [llength $flops] scan flops on clock '$clock'"
}

foreach chain_spec $::env(SCAN_CHAINS) {
  lassign $chain_spec clock count first
  if {![dict exists $by_clock $clock]} {
    error "scan: no scan flops on clock $clock"
  }
  set flops [lsort -integer -index 1 [lmap flop [dict get $by_clock $clock] { list $flop [lindex [$flop getLocation] 0] }]]
  set flops [lmap entry $flops { lindex $entry 0 }]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set order [chain_order [lrange $flops $start $end]]

    set port_index [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$port_index\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
        $qn connect $previous
      }
    }

    # The chain end drives the scan output in place of the constant that the netlist gave it.
    set out [$block findBTerm "scan_out\[$port_index\]"]
    set old [$out getNet]
    $out disconnect
    release_constant $old
    drive_port $block $out $previous
    puts "scan: chain $port_index on $clock with [llength $order] flops"
  }
}
global_connect

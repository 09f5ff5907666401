# SCAN FLOP SWAP
# Each plain rising-edge flop becomes the mux-D scan flop of the same drive and threshold. Both keep D
# and QN, so the logic is unchanged while scan_en is 0. Instances that match SCAN_EXCLUDE stay plain:
# synchroniser stages and the flops that sequence the test-mode entry.
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# A level with hardened slices gives its own flops the gated enable that the slices take from the
# reset controller. The scan_en pin alone would shift the top's key registers out before the clk
# domain has been held in reset after test_mode rises. A slice takes its enable from its pin.
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mee_slice"} {
    set scan_enable [[$inst findITerm scan_en] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  set scan_enable_port [$block findBTerm scan_en]
  set scan_enable [$scan_enable_port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
  }
}
puts "scan: enable net [$scan_enable getName]"
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive threshold]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }

  # The scan flop has two more pins than its twin, so a new instance takes the name and nets.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__plain
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept left plain"

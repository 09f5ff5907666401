source [file join [file dirname [info script]] scan_stitch.tcl]

# LINK MOUTHS
# The density caps that the floorplan puts over the link mouths serve global placement only. The
# detailed placer takes them for blockages over the tap cells, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SLICE CHAINS
# Slice s owns scan ports 8s to 8s+7. Its chains are stitched inside it, so here its scan outputs only
# replace the constants that the netlist gave the top's ports.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mee_slice"} continue
  if {![regexp {u_slice(\d+)$} [$inst getName] -> slice]} {
    error "scan: slice instance [$inst getName] has no index"
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[[expr {8 * $slice + $chain}]\]"]
    set old [$port getNet]
    $port disconnect
    release_constant $old
    set slice_out [$inst findITerm "scan_out\[$chain\]"]
    set net [$slice_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_slice${slice}_scan_out_$chain"]
      $slice_out connect $net
    }
    drive_port $block $port $net
  }
  puts "scan: slice $slice drives scan_out\[[expr {8 * $slice + 7}]:[expr {8 * $slice}]\]"
}
global_connect

# PORT NAMES
# A constant that the netlist shared between a scan output and other logic keeps the port's name
# once the port has moved to its chain, and a netlist written from the layout would then drive the
# port twice. Such nets are renamed.
foreach port [$block getBTerms] {
  set stale [$block findNet [$port getName]]
  if {$stale eq "NULL" || $stale eq [$port getNet]} continue
  $stale rename "[string map {[ _ ] {}} [$port getName]]_constant"
  puts "scan: net [$port getName] renamed, the port has left it"
}

# SOUTH LINK
# After the chains, which take register outputs.
source [file join [file dirname [info script]] mee_top_pin_order.tcl]
source [file join [file dirname [info script]] mee_top_port_mouth.tcl]

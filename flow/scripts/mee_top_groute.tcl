# GLOBAL ROUTE CAPACITY
# The spine's horizontal layers carry the slice links, the fabric and DRAM links and the node cache
# buses toward the middle, while the vertical layers stay two-thirds empty. M2 keeps the platform's
# quarter for pin access, and the layers above keep a tenth, as in the slice.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# SOUTH PORT BUFFERS
# The south ports' wires across the slices were held while placement estimated them round the
# slices. The global route runs them straight over on M7, so its repairs and the routed ECO may now
# size them.
set freed 0
foreach group [[ord::get_db_block] getGroups] {
  if {[$group getName] ne "port_mouth"} continue
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr freed
      }
    }
  }
}
puts "port mouth: $freed crossing nets freed"

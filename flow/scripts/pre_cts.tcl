# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so it is built
# against M5's resistance.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off the net here and hung on the register tree after it is
# built, so they see the same insertion delay as the flops around them.
set ::sram_clock_pins {}
# Hardened slices stay on the tree, which balances them by the insertion delay in their views.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "fakeram*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: took [llength $::sram_clock_pins] SRAM clock pins off their nets"

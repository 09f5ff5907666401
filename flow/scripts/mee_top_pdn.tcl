# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M9 straps come in pairs at a quarter of the bump pitch, one pair under every bump column, so each
# bump lands on its own net. M8 crosses them at half that pitch, M7 drops onto the slices' M6 pins,
# and the spine has its own M5 and M6 straps over M1 and M2 rails.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set column_x0 [expr {($width - (int(floor($width / 50.0)) - 1) * 50.0) / 2}]
set row_y0 [expr {($height - (int(floor($height / 50.0)) - 1) * 50.0) / 2}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.08

# Both meshes start within one pitch of the core edge. Offset by a whole bump pitch, they left the
# outer 33 um of the bottom slices without M8 or M9. M8 is at the kit's maximum width.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset [expr {fmod($row_y0 - $core_y0 - 2.8, 6.25)}]
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 2.0 -pitch 12.5 -offset [expr {fmod($column_x0 - $core_x0 - 2.8, 12.5)}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The slices' M6 supply pins take vias from the M7 straps that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mee_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Node cache and key table carry their supply on horizontal M4 stripes under the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid srams -layers {M4 M5}

source [file join [file dirname [info script]] pin_rows.tcl]

# PIN FIELD
# Every port faces the spine on the north edge. Interfaces to the steering and merge logic lie at the
# east end, which the top turns toward the die's middle, and the quiet test and configuration pins at
# the west end. All pins are on M5, whose tracks the top's mirrored copies can still meet, which M3's
# offset would not allow.
# The field stays between the two line-buffer macros in the north corners. Over a macro only M5 is
# free, and request data pins there overflowed the global route beside the east macro.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set line_buffer [[ord::get_db] findMaster fakeram7_64x256]
set corner_width [expr {[$line_buffer getWidth] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
set field_west [expr {[$core xMin] / double($dbu) + $corner_width}]
set field_east [expr {[$core xMax] / double($dbu) - $corner_width}]

place_pin_row north $field_west $field_east {M5} {
  {scan_in* scan_out* scan_en test_mode}
  {mbist_*}
  {clk rst_n cfg_* slice_ready rekey_* err_line_mac}
  {bitmap_req_* bitmap_rsp_*}
  {mem_rsp_*}
  {mem_req_*}
  {host_ctx_*}
  {host_rsp_*}
  {host_req_*}
}

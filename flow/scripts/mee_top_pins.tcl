source [file join [file dirname [info script]] pin_rows.tcl]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set height [expr {[$die dy] / double($dbu)}]

# FABRIC LINK
# The fabric's pins fill the middle of the north edge, over the inner halves of the north slices and
# the channel between them, whose M7 tracks carry the link to the spine.
place_pin_row north [expr {$middle - 90}] [expr {$middle + 90}] {M5 M7} {
  {fab_req_valid fab_req_write fab_req_addr* fab_req_key_id* fab_req_id* fab_req_ready fab_req_credit}
  {fab_req_data*}
  {fab_rsp_valid fab_rsp_id* fab_rsp_status* fab_rsp_ready fab_rsp_credit}
  {fab_rsp_data*}
}

# SOUTH LINK
place_pin_row south [expr {$middle - 100}] [expr {$middle + 100}] {M5 M7} {
  {dram_req_valid dram_req_write dram_req_addr* dram_req_id* dram_req_ready dram_req_credit}
  {dram_req_data*}
  {dram_req_meta*}
  {dram_rsp_valid dram_rsp_id* dram_rsp_ready dram_rsp_credit}
  {dram_rsp_data*}
  {dram_rsp_meta*}
}

# CONTROL PINS
# Ring, TAP, scan, clock and reset pins sit on the west edge at the spine's height.
place_pin_row west [expr {$height / 2 - 40}] [expr {$height / 2 + 40}] {M4 M6} {
  {ring_*}
  {tck tms tdi tdo trst_n}
  {clk rst_n}
  {scan_en test_mode scan_in* scan_out*}
}

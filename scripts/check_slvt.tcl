source [file join [file dirname [info script]] checks.tcl]
require_env {LEVEL LAYOUT_DEF LAYOUT_LEFS}
require_files [list $::env(LAYOUT_DEF) {*}$::env(LAYOUT_LEFS)]
set level $::env(LEVEL)
set limit 32.0 ;# percent of standard cells

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# COUNT BY THRESHOLD
# Standard cells are instances of CORE masters. Fill and decap cells (CORE SPACER) and taps
# (CORE WELLTAP) are left out, since they carry no logic. Macros and the slices are no standard cells.
set counts [dict create R 0 L 0 SL 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend others [$master getName]
    continue
  }
  dict incr counts $flavour
}
if {[llength $others] > 0} {
  fail "[llength $others] standard cells of no known threshold, such as [lindex $others 0]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "$::env(LAYOUT_DEF) holds no standard cells"
  finish "check_slvt $level"
}

puts [format "%-10s %8s %8s %8s %8s %7s" level cells RVT LVT SLVT "SLVT %"]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%-10s %8d %8d %8d %8d %7.1f" $level $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
judge slvt_$level [expr {$share <= $limit}] [format "SLVT share %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
finish "check_slvt $level"

# The floorplan's and the placement's timing repairs don't read the dont-use list by themselves, and
# would otherwise fill the design with fractional drives and delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# The layout tool's own settings, where its make include names them.
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
  source $::env(PNR_SETTINGS_TCL)
}

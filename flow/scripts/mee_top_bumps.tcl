source [file join [file dirname [info script]] bump_sites.tcl]

# BUMP FEED POINTS
# Written once the grid exists, for the top's sign-off configuration.
write_bump_sources $::env(RESULTS_DIR)/bump_sources.toml

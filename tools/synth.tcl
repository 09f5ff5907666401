set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# DESIGN
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
# The link queues are register arrays by design, up to 16 entries of a request each.
set_memory_limit 16384

# REGISTERS
# Registers keep their names, polarity and count, so the sign-off check against the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_OUT_DIR)/stages

# RESULTS
set reports $::env(SYNTH_OUT_DIR)/reports
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_memories > $reports/memories.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)

# LAYOUT ADDITION
# Layout times scan_en and test_mode as free inputs, so scan_en gets its buffer tree and the shift
# paths their hold repair. The mode files hold both constant for sign-off.
unset_case_analysis [get_ports {test_mode scan_en}]

# Both only have to settle within a shift cycle, which the shift mode times at 100 MHz. Timed against
# the 714 ps core cycle, the enable's tree to every scan flop was the worst path of the slice after
# its clock tree, so here they get half a shift cycle. Their input delays stay those of the mode
# file, counted from the mean clock arrival: counted from the clock's source, the 480 ps of the
# top's tree showed as a hold miss on every scan enable pin.
set_max_delay 5000 -from [get_ports {test_mode scan_en}]

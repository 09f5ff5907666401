# LAYOUT ADDITION
# Layout times scan_en and test_mode as free inputs, so scan_en gets its buffer tree and the shift
# paths their hold repair. The mode files hold both constant for sign-off.
unset_case_analysis [get_ports {test_mode scan_en}]

# Both only have to settle within a shift cycle, which the shift mode times at 100 MHz, so here they
# get the whole core cycle.
set_input_delay 0 -clock clk [get_ports {test_mode scan_en}]

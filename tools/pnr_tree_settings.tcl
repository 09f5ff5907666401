# laypnr's settings from the clock tree on. The sign-off aim is ended there: with the tree built it
# asked for 20,000 hold buffers in the slice, where sign-off found two short paths, and its setup
# repair on global routes ended 390 ps worse than it began. The price of area stays.
set_signoff_aim -off
set_opt_config -area_per_period 10 -close_reachable 1

# laypnr's own settings, kept in the database from the step that sets them on. Placement aims at
# sign-off's timing, which counts crosstalk that the plain tables leave out, and setup repair pays
# up to 10% of area for 1% of period, since both levels have room, and where the clock stays
# missed it still closes the other ends that can meet.
set_signoff_aim
set_opt_config -area_per_period 10 -close_reachable 1

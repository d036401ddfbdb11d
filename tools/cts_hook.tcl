# Clock tree settings of laypnr

# Price area lower against period, and close the ends within reach once the worst stays behind
set_opt_config -area_per_period 50 -close_reachable 1

# the function constraints with the slew limit cut to 200 ps, beyond what one driver flavour can mend
source flow/rcc_top.func.sdc

set_max_transition 200 [current_design]

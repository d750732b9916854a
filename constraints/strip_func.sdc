set tse_mode func
source constraints/strip.sdc

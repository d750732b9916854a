set tse_mode shift
source constraints/strip.sdc

set tse_mode func
source constraints/tile.sdc

set tse_mode shift
source constraints/tile.sdc

# clocks and board loads without any port delay, so the outputs are left untimed
set sdc_mode func
source constraints/core.sdc
source constraints/board.sdc

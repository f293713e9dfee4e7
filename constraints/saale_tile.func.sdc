set sdc_mode func
source constraints/saale_tile.sdc

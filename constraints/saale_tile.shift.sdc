set sdc_mode shift
source constraints/saale_tile.sdc

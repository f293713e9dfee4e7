set sdc_mode flow
source constraints/saale_tile.sdc

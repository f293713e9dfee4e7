set sdc_mode shift
source constraints/saale_tcl.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# GLOBAL ROUTE
# The stock stage routes again incrementally after its repairs and after
# power recovery, and those calls stop on any overflow (GRT-0116) although
# the first one allows it. This stage routes once, with the overflow that
# the congestion report lists, and leaves it to the detailed router.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ANTENNAS
# Antenna repair routes its diodes incrementally too; if the overflow stops
# it, the stage says so and the detailed router's own repair remains.
if {[catch {repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)} message]} {
  utl::warn FLW 9340 "Antenna repair at global route stopped: $message"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::report "global route done"

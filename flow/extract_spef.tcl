# EXTRACTION
# The routed database's parasitics (SAALE_EXTRACT_ODB and _SDC, names in
# the variant's results folder) with the kit's rules, as the finish stage
# extracts them, in a session of its own that writes no database: a
# database written after an extraction in the same session came out with
# 53,917 routing violations at sign-off (minimum area and corner spacing on
# M2 to M7, block-route-17), where its router had left 59, and a router run
# after one counted 243,295 violations a fifth into its first iteration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SAALE_EXTRACT_ODB) $::env(SAALE_EXTRACT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SAALE_EXTRACT_SPEF)
utl::report "extraction done: $::env(SAALE_EXTRACT_SPEF)"

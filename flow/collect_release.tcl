# RESULT COLLECTION AND STAGE REGISTER
# Free the registers held through global placement for repair and
# legalisation.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_collect.*} [$inst getName]] || [string match {u_regs.g_stage*} [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

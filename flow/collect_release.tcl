# RESULT COLLECTION, STAGE REGISTER AND RELAYS
# Free the registers held through global placement for repair and
# legalisation.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

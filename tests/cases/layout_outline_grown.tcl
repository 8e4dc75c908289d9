# expect: FAIL starting utilization
# The floorplan loses one record bank, as if the outline had been sized without it.
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    odb::dbInst_destroy $inst
    break
  }
}

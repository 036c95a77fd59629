# Placement regions end with global placement
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr released
}
utl::info FLW 992 "Placement groups released: $released"

# The cfg stages have found their rows by now. Their regions go before the
# tree, because the sign-off placement check stops on a layout that still
# carries regions and groups, and legalization keeps the cells where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

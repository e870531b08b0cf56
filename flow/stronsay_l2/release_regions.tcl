# Regions off, port buffers in, before the first repair
#
# The regions hold the strips and the hub in place through global placement only. Repair and legalization
# put buffers that belong to no region, and would have to move them out of a region, so the regions go
# first. The port buffers come here too, at their pins in the strips, for the same reason.

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

buffer_ports

# The entry groups' fences guide global placement only, and are removed before
# detailed placement. With them, the detailed placer moved the cells of the
# east fences outward by 6 um on average and left a hole in the middle of
# each; without them every cell moves 0.2 um on average, since global
# placement has already put each group in its fence, and the buffers added
# since then belong to no fence.
set block [ord::get_db_block]
set fences [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "$fences fences removed before detailed placement"

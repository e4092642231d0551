# entry groups of the tracker, fenced in two columns at the west and east edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set density $::env(GROUP_FENCE_DENSITY)

# cells of each group, by instance name
set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^u_entry_table[./]g_group\\?\[(\d+)\\?\]\.u_group/} [$inst getName] -> group] } {
    continue
  }
  set master [$inst getMaster]
  dict lappend members $group $inst
  dict incr areas $group [expr { [$master getWidth] * [$master getHeight] }]
}
set groups [lsort -integer [dict keys $members]]
if { [llength $groups] == 0 || [llength $groups] % 2 != 0 } {
  utl::error FLW 910 "expected an even number of entry groups, found [llength $groups]"
}

# Groups run down the west column and back up the east one, so that ring
# neighbours stand side by side. Each fence is as wide as its cells need at
# the fence density, and the centre between the columns holds the register
# files, the selects and the snoop and commit ports.
set per_column [expr { [llength $groups] / 2 }]
set height [expr { ([$core yMax] - [$core yMin]) / $per_column }]
set row [ord::microns_to_dbu 0.27]
set site [ord::microns_to_dbu 0.054]
foreach group $groups {
  set column [expr { $group / $per_column }]
  set slot [expr { $group % $per_column }]
  set width [expr { double([dict get $areas $group]) / $density / $height }]
  set width [expr { int(ceil($width / $site)) * $site }]
  if { $column == 0 } {
    set x0 [$core xMin]
    set x1 [expr { $x0 + $width }]
    set y1 [expr { [$core yMax] - $slot * $height }]
    set y0 [expr { $y1 - $height }]
  } else {
    set x1 [$core xMax]
    set x0 [expr { $x1 - $width }]
    set y0 [expr { [$core yMin] + $slot * $height }]
    set y1 [expr { $y0 + $height }]
  }
  set y0 [expr { $y0 / $row * $row }]
  set y1 [expr { $y1 / $row * $row }]

  set region [odb::dbRegion_create $block entry_group_$group]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set fence [odb::dbGroup_create $region entry_group_$group]
  foreach inst [dict get $members $group] {
    $fence addInst $inst
  }
  puts [format "fence entry_group_%d: %d cells, %.1f um2, x %.2f to %.2f, y %.2f to %.2f" $group \
    [llength [dict get $members $group]] [expr { [dict get $areas $group] / 1e6 }] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}

# Merge guides off again after global placement

# The regions of place_guides.tcl would keep repair buffers and the detailed placer's moves
# out of the bands above the slices and the table band.
set block [ord::get_db_block]
set dropped 0
set members 0
foreach region [$block getRegions] {
  if { ![string match merge_band_* [$region getName]] && ![string match distributor_band_* [$region getName]]
       && [$region getName] ne "table_band" } {
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr dropped
}
set expected [expr { 8 * $::env(MERGE_BAND_COUNT) + 3 }]
if { $dropped != $expected } {
  utl::error FLW 836 "found $dropped guides to drop, expected $expected merge bands, the table band and two distributor bands"
}
utl::info FLW 837 "dropped the $dropped guides and released $members cells"

# nets held by place_guides.tcl
set freed 0
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net merge_guide_hold]
  if { $mark ne "NULL" } {
    $net setDoNotTouch 0
    odb::dbProperty_destroy $mark
    incr freed
  }
}
utl::info FLW 838 "freed $freed nets held during global placement"

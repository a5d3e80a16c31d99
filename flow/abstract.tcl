set start_db $::env(BUILD)/final/dm_top.odb
set corners {slow}
source [file dirname [info script]]/load.tcl

# KEEP-OUT
# The floorplan obstructs M1 to M7 over the keep-out so that no cell or wire
# of the block goes there. The abstract leaves them out, so the top can
# place its sensor in the corner.
set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage in the database"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [$keepout xMin] && [$box yMin] >= [$keepout yMin]} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_abstract_lef $build/handoff/dm_top.lef

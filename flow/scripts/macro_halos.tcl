# Keep-out halos around every macro, added once the macro placer has run because it reads hard
# blockages as occupied area. Global and detailed placement both honour them.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin_x [expr {round($halo_x * $dbu)}]
set margin_y [expr {round($halo_y * $dbu)}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}] $inst
}

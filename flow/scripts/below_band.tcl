# Soft blockage below the top's band, ahead of global placement
# Global placement can pull a register into the channel's mouth, next to the L1C pilot's pin gap, where the
# clock structure has no tap. The blockage keeps global placement out of everything below the band, which holds
# no logic of its own, and engine_post_global_place.tcl removes it before the spare groups are placed. It is
# made after macro placement, which counts it against the free area.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lindex $::env(SPARE_NO_FLOPS) 0] x0 y0 x1 y1
set below_band [odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
  [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
$below_band setSoft

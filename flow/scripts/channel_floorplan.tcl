# acq_channel floorplan: SRAMs on the north and south edges, logic band between them, pins in the gap
# at the east end of the south edge, which faces the band at the top

source $::env(ACQ_FLOW)/scripts/macro_place.tcl
source $::env(ACQ_FLOW)/scripts/pin_rows.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Work banks, side by side on the north edge, pins down to the band
set x $core_west
foreach bank [macros_of RM_IHPSG13_2P_512x32*] {
  lassign [macro_size $bank] width height
  place_fixed_macro $bank $x [expr {$core_north - $height}] R0
  set x [on_sites [expr {$x + $width + 2 * $halo}]]
}

# Replica spectrum then accumulator, flush west on the south edge, mirrored so that pins face the band.
# The accumulator sits east, next to the energy ports.
set x $core_west
foreach macro [concat [macros_of RM_IHPSG13_1P_1024x32*] [macros_of RM_IHPSG13_1P_1024x64*]] {
  lassign [macro_size $macro] width height
  place_fixed_macro $macro $x $core_south MX
  set x [expr {$x + $width}]
  set gap_west [expr {$x + $halo}]
  set x [on_sites [expr {$x + 2 * $halo}]]
}

# Pins, from west to east by interface. Every port is registered at the boundary except clock, reset and scan.
set pin_order {
  {smp_valid smp_data*}
  {leg_req leg_start* leg_offset* leg_valid leg_bits*}
  {cfg_write cfg_addr* cfg_data*}
  {pass_start pass_dwell_first pass_block_first pass_done}
  {test_mode scan_en scan_in* scan_out*}
  {rst_core_n clk_core}
  {nrg_req nrg_req_lag* nrg_req_shift* nrg_valid nrg_data*}
}
set names {}
foreach group $pin_order {
  lappend names {*}[ports_matching $group]
}
if {[llength $names] != [llength [ports_matching *]]} {
  utl::error FLW 901 "The pin order names [llength $names] of [llength [ports_matching *]] ports."
}

# Two Metal2 tracks apart, centred in the gap between the accumulator's halo and a 40 um reserve at the
# east end. At the top, the north-east placement's east end lies 20 um from the die edge, and pins in that
# corner would crowd the top's routes and their hold buffers into it.
set pin_pitch 0.96
set east_reserve 40.0
set gap_east [expr {$core_east - $east_reserve}]
set row_start [on_sites [expr {($gap_west + $gap_east - [row_length [llength $names] $pin_pitch]) / 2.0}]]
if {$row_start < $gap_west} {
  utl::error FLW 902 "[llength $names] pins do not fit the gap east of x = $gap_west um."
}
place_pin_row $names bottom $row_start $pin_pitch Metal2

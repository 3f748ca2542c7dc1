# acq_engine floorplan: two rows of partitions with the top's own band between them, the AXI spine
# between the north partitions and a plain channel between the south ones

source $::env(ACQ_FLOW)/scripts/macro_place.tcl
source $::env(ACQ_FLOW)/scripts/pin_rows.tcl

# Rows and columns, on the site and row grids. The band between the rows is 453.6 um tall.
set south_row_y 45.36
set north_row_y 1459.08
set north_west_x 30.24
set spine_width 99.84
set south_west_x 60.48
set channel_width 39.84

# Partitions: north R0 with their pins on the south edge, south mirrored so that theirs face north.
# Every partition's pin gap sits at its east end, next to the band's centre (west pair) or the combiner
# (east pair).
set slots {
  u_chan_l1c_data  north_west
  u_chan_l1c_pilot south_west
  u_chan_l5_i      north_east
  u_chan_l5_q      south_east
}
set partitions [macros_of acq_channel]
if {[llength $partitions] != 4} {
  utl::error FLW 920 "expected four acq_channel instances, found [llength $partitions]"
}
lassign [macro_size [lindex $partitions 0]] partition_width partition_height
set north_east_x [on_sites [expr {$north_west_x + $partition_width + $spine_width}]]
set south_east_x [on_sites [expr {$south_west_x + $partition_width + $channel_width}]]
foreach partition $partitions {
  set slot [dict get $slots [$partition getName]]
  switch $slot {
    north_west { place_fixed_macro $partition $north_west_x $north_row_y R0 }
    north_east { place_fixed_macro $partition $north_east_x $north_row_y R0 }
    south_west { place_fixed_macro $partition $south_west_x $south_row_y MX }
    south_east { place_fixed_macro $partition $south_east_x $south_row_y MX }
  }
}

# Band SRAMs along the band's north side, pins down into the band, from the west: ring L1C, Legendre
# store, ring L5, surface. None lies below a partition's pin gap, the spine or the channel.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set band_top [expr {$north_row_y - 2 * $halo}]
set band_srams {
  *u_ring_l1c*  230.40
  *u_legendre*  935.52
  *u_ring_l5*   1700.16
  *u_surface*   2405.28
}
foreach {pattern x} $band_srams {
  set found {}
  foreach sram [macros_of RM_IHPSG13_*] {
    if {[string match $pattern [$sram getName]]} {
      lappend found $sram
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "[llength $found] SRAMs match $pattern"
  }
  set sram [lindex $found 0]
  lassign [macro_size $sram] width height
  place_fixed_macro $sram $x [expr {$band_top - $height}] R0
}

# Pins
set band_middle [expr {($south_row_y + $partition_height + $north_row_y) / 2.0}]

# West: front-end samples and their clock and reset, centred on the band
set names [concat [ports_matching {clk_fe rst_fe_n}] [ports_matching fe_*]]
set pitch 1.26
place_pin_row $names left [expr {$band_middle - [row_length [llength $names] $pitch] / 2.0}] $pitch Metal3

# North: AXI4-Lite with its clock and reset, over the spine. 116 pins on alternate Metal2 and Metal4
# tracks take about 56 um of the spine's 100.
set names [concat [ports_matching {clk_axi rst_axi_n}] [ports_matching {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]]
set pitch 0.48
set spine_middle [expr {$north_west_x + $partition_width + $spine_width / 2.0}]
place_pin_row $names top [on_sites [expr {$spine_middle - [row_length [llength $names] $pitch] / 2.0}]] $pitch {Metal2 Metal4}

# East: report stream, centred on the band
set names [concat [ports_matching {rpt_valid rpt_ready}] [ports_matching rpt_data*]]
set pitch 1.26
place_pin_row $names right [expr {$band_middle - [row_length [llength $names] $pitch] / 2.0}] $pitch Metal3

# South: core clock, core reset, scan and test in the channel window between the south partitions
set names [concat [ports_matching {clk_core rst_core_n test_mode scan_en}] [ports_matching {scan_in* scan_out*}]]
set pitch 0.48
set channel_middle [expr {$south_west_x + $partition_width + $channel_width / 2.0}]
place_pin_row $names bottom [on_sites [expr {$channel_middle - [row_length [llength $names] $pitch] / 2.0}]] $pitch {Metal2 Metal4}

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [ports_matching *]]} {
  utl::error FLW 922 "$placed of [llength [ports_matching *]] ports placed"
}

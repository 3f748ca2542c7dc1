# The blockage below the band steers global placement alone. The spare groups below the band, the repair
# buffers on the long nets down the channel and the clock trunk are placed after it, so it goes first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(ACQ_FLOW)/scripts/post_global_place.tcl

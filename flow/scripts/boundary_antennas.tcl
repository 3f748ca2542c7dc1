# Antenna diodes at the pins of hardened blocks, after the last repair of global routing
# The flow's antenna check sees a gate inside a block only through the block's LEF, which may leave out the
# block's own wire or give no antenna area at all, so each net below gets a diode beside the block's pin or the
# gate, where the router joins it low in the stack. The diodes go in after the repairs, whose buffers would
# otherwise take the pin onto a new net and leave its diode behind. Clock nets are left to the tree, and a tie
# cell's net, which the flow's tie repair keeps short beside its one load, needs none.
# - At the top, every net that ends on a partition input gets a diode beside the partition pin, and each top
#   gate that a partition output drives gets one beside it: the partition's abstract carries no antenna areas.
# - In a partition, each gate that an input port drives gets a diode beside it. The top's wire to the port,
#   which the partition's own check never sees, joins that gate.
# - Every SRAM input gets a diode beside its pin. The SRAM's LEF counts its own wire, up to 41% of the
#   rule's ratio, and the repair after routing has left such nets above the ratio on the layout.
# The partition sources this as the flow's hook after global routing and routes the changed nets here; the
# top sources it as the last step of its repair after global routing (grt_repair.tcl), which routes them.
source $::env(ACQ_FLOW)/scripts/wide_legalise.tcl

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "boundary antennas: no sg13g2_antennanp master"
}
array set ::diode_counts {partition 0 port 0 sram 0}

proc add_diode {block master net x y kind} {
  set name "boundary_antenna_[expr {$::diode_counts(partition) + $::diode_counts(port) + $::diode_counts(sram)}]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diode_counts($kind)
}

# The nets of the clock sources, which the tree may not have marked as clock nets
set ::clock_source_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set pin [$block findBTerm $name]
    if {$pin eq "NULL"} {
      set pin [$block findITerm $name]
    }
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend ::clock_source_nets [[$pin getNet] getName]
    }
  }
}

# A net that wants a diode: a signal net that no tie cell drives and that no clock source joins
proc diode_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $::clock_source_nets} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A standard cell with a gate: not a block and not a diode
proc gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set partition [expr {[$master getName] eq "acq_channel"}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![diode_net $net]} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        error "boundary antennas: [$inst getName]/[[$pin getMTerm] getName] has no pin shape"
      }
      if {[[$pin getMTerm] getSigType] ne "CLOCK"} {
        add_diode $block $diode_master $net $x $y [expr {$partition ? "partition" : "sram"}]
      }
    } elseif {$partition && [$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [gate $load_inst]} {
          lassign [$load_inst getLocation] x y
          add_diode $block $diode_master $net $x $y partition
        }
      }
    }
  }
}

if {$::env(DESIGN_NAME) eq "acq_channel"} {
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || ![diode_net $net]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [gate $load_inst]} {
        lassign [$load_inst getLocation] x y
        add_diode $block $diode_master $net $x $y port
      }
    }
  }
}
puts "Boundary antennas: $::diode_counts(partition) at partition pins, $::diode_counts(port) at gates of input\
  ports, $::diode_counts(sram) at SRAM inputs"

set hook [expr {![info exists ::env(REPAIR_STEP)]}]
if {$hook} {
  global_route -start_incremental
}
global_connect
detailed_placement
check_placement -verbose
if {$hook} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

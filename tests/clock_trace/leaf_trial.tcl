# Tree builder trial on the top's placement: the clock structure, the tree builder alone, and how far each leaf
# buffer lies from its registers' centre, before and after legalising. A diagnostic; it passes or fails nothing.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/acq_engine/config.mk run RUN_SCRIPT=$PWD/tests/clock_trace/leaf_trial.tcl \
#     RUN_LOG_NAME_STEM=leaf_trial [OBSTRUCTION_AWARE=1] [SOFT_BLOCKAGE=remove] [WORK_HOME=OTHER_BUILD/flow]
# OBSTRUCTION_AWARE=1 turns the builder's obstruction-aware mode back on, and SOFT_BLOCKAGE=remove drops the soft
# blockage below the band first.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(SOFT_BLOCKAGE)] && $::env(SOFT_BLOCKAGE) eq "remove"} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      puts "TRIAL soft blockage removed"
    }
  }
}

source_step_tcl PRE CTS
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set tree_args $::env(CTS_ARGS)
if {[info exists ::env(OBSTRUCTION_AWARE)] && $::env(OBSTRUCTION_AWARE)} {
  set tree_args [lsearch -all -inline -not -exact $tree_args -no_obstruction_aware]
}
clock_tree_synthesis {*}$tree_args

proc leaf_offsets {label} {
  upvar #0 block block units units
  set count 0
  set far 0
  set sum 0.0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    if {!$loads} {
      continue
    }
    lassign [$inst getLocation] x y
    set offset [expr {(abs($sum_x / $loads - $x) + abs($sum_y / $loads - $y)) / $units}]
    incr count
    set sum [expr {$sum + $offset}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > 100} {
      incr far
    }
  }
  if {!$count} {
    puts "TRIAL FAIL no leaf buffers"
    exit 1
  }
  puts [format "TRIAL %s: %d leaves, %d over 100 um from their registers' centre, mean %.1f um, worst %.1f um" \
    $label $count $far [expr {$sum / $count}] $worst]
}

# Tree buffers on a macro, which the legaliser moves
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set on_macro 0
set buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  incr buffers
  lassign [$inst getLocation] x y
  foreach box $macros {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr on_macro
      break
    }
  }
}
puts "TRIAL tree buffers $buffers, $on_macro of them on a macro"

leaf_offsets "as built"
detailed_placement -max_displacement {1000 1000}
leaf_offsets "legalised"

# Drivers that the SPEF leaves unannotated, counting only those with a load. Clock tree dummy loads
# and unread SRAM outputs drive nothing, so no wire is extracted for them.
proc drives_a_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

# {unannotated partially-annotated unloaded}, from the tool's list in the report file, where a driver
# line has one leading space and each of its loads two
proc annotation_counts {report_file} {
  sta::redirect_file_begin $report_file
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set file [open $report_file]
  set lines [split [read $file] "\n"]
  close $file
  set counts {}
  set unloaded 0
  set found 0
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
      incr found
      lappend counts 0
    } elseif {$found && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![drives_a_load $pin]} {
        incr unloaded
      } else {
        lset counts end [expr {[lindex $counts end] + 1}]
      }
    }
  }
  if {$found != 2} {
    return ""
  }
  return [concat $counts $unloaded]
}

# Prints 'TAG unannotated partial unloaded max' and returns what is wrong with the annotation, or "" when at most
# max drivers with loads are left unannotated
proc annotation_verdict {report_file max tag} {
  set counts [annotation_counts $report_file]
  if {$counts eq ""} {
    return "no driver counts in $report_file"
  }
  lassign $counts unannotated partial unloaded
  puts "$tag $unannotated $partial $unloaded $max"
  if {$unannotated + $partial > $max} {
    return "$unannotated unannotated and $partial partially annotated drivers with loads, more than $max (see $report_file)"
  }
  return ""
}

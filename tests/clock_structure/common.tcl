# Procedures shared by the top and partition sessions
source [file join [file dirname [info script]] .. scaled_rc annotation.tcl]

proc fail {message} {
  puts "CLOCK-FAIL $message"
  exit 1
}

proc record {args} {
  puts $::records [join $args]
}

# Rising-edge arrival (ns) of a clock at a pin, midway between early and late
proc rise_ns {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    fail "clocks: no rising $clock edge reaches [get_full_name $pin]"
  }
  return [format %.4f [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]]
}

# Drivers on a clock network with loads but no parasitics. Run after a timing update, so that the
# clock network is known.
proc unannotated_clock_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found 0
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr found
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq ""} {
        fail "parasitics: unannotated driver $name is not in the netlist"
      }
      if {[sta::is_clock $pin] && [drives_a_load $pin]} {
        lappend missing $name
      }
    }
  }
  if {$found != 2} {
    fail "parasitics: report_parasitic_annotation gave no driver counts"
  }
  return $missing
}

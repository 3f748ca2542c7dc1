# at_mean_arrival for the flat session: the register that the views session chose for each clock
proc at_mean_arrival {clock} {
  if {![dict exists $::agreement_references $clock]} {
    error "the views session chose no reference register for $clock"
  }
  set label [dict get $::agreement_references $clock]
  set pin [get_pins -quiet $label]
  if {[llength $pin] != 1} {
    error "reference register pin $label of $clock is not in the netlist"
  }
  puts "AGREEMENT-REFERENCE $clock $label"
  return [list -clock $clock -reference_pin $pin]
}

# Before global routing

# Repair setup alone after global routing. Hold is repaired on the extracted
# wires of the ECO stage, because hold repair here once added one buffer a
# pass on a scan input for 500 passes without ending.
rename ::repair_timing_helper ::dru_repair_timing_helper
proc ::repair_timing_helper {args} {
  if {[llength $args] == 0} {
    set args -setup
  }
  ::dru_repair_timing_helper {*}$args
}

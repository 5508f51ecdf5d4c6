# Before global routing

# Cap the repair iterations after global routing, because hold repair once
# added one buffer an iteration on a scan input for 500 iterations without end.
rename ::repair_timing_helper ::dru_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::dru_repair_timing_helper {*}$args -max_iterations 800
}

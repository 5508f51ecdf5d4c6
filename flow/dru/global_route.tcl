# Before global routing

# Take the tree's non-default rules off the clock nets. With the M7 supply
# straps, double-spaced clock nets were pushed onto M2 to M4, and one
# weight-unit leaf got 157 ps of wire delay.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Removed the non-default rule of $ruled clock nets"

# Cap the repair iterations after global routing, because hold repair once
# added one buffer an iteration on a scan input for 500 iterations without end.
# The stock stage repairs setup and hold in one call; here they run one after
# the other, so that hold repair can pad with the flow's hold buffer
# (flow/lib/hold.tcl).
source $::env(DRU_ROOT)/flow/lib/hold.tcl
rename ::repair_timing_helper ::dru_repair_timing_helper
proc ::dru_repair_timing_capped {args} {
  ::dru_repair_timing_helper {*}$args -max_iterations 800
}
proc ::repair_timing_helper {args} {
  if {"-setup" in $args || "-hold" in $args} {
    ::dru_repair_timing_capped {*}$args
    return
  }
  ::dru_repair_timing_capped -setup {*}$args
  dru::repair_hold ::dru_repair_timing_capped {*}$args
  dru::report_hold_buffers "after hold repair at global route"
}

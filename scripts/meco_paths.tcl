# Paths through the used spares of the metal-only patch, at one corner
#
# One corner a session (DRU_CORNER slow or fast): setup at slow, hold at
# fast, in the functional mode, on the flow's extracted parasitics. Prints
# the design's worst slack, the worst slack through each used spare, and
# in full the worst path through any used spare and the worst path through
# the fail net into the error register.

source $::env(DRU_ROOT)/flow/lib/libraries.tcl

set corner $::env(DRU_CORNER)
set check [dict get {slow max fast min} $corner]
set name [dict get {slow setup fast hold} $corner]
puts "Paths through the used spares of $::env(DRU_ODB) at the $corner corner ($name)"
read_db $::env(DRU_ODB)
dru::read_libraries $corner
puts "Parasitics $::env(DRU_SPEF)"
read_spef $::env(DRU_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DRU_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# A used spare is a spare gate whose output drives a net with a load; the
# tie cells of the clusters hold the unused inputs and are not gates
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend used [list [$inst getName] [[$iterm getMTerm] getName] [$master getName]]
    }
  }
}
if {[llength $used] == 0} {
  utl::error FLW 990 "No used spare found"
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

set design [path_slack -path_delay $check]
if {$design eq {}} {
  utl::error FLW 991 "No constrained path at the $corner corner"
}
puts [format "Design worst %s slack: %.1f ps" $name $design]

set pins {}
set worst {}
foreach spare [lsort -index 0 $used] {
  lassign $spare inst pin master
  set slack [path_slack -path_delay $check -through [get_pins $inst/$pin]]
  if {$slack eq {}} {
    utl::error FLW 992 "No constrained path through $inst/$pin"
  }
  puts [format "  %-28s %-20s %s slack %.1f ps" $inst/$pin $master $name $slack]
  lappend pins [get_pins $inst/$pin]
  if {$worst eq {} || $slack < $worst} {
    set worst $slack
  }
}
puts [format "Worst %s slack through the %d used spares: %.1f ps, design worst %.1f ps" \
  $name [llength $used] $worst $design]

puts "Worst path through a used spare:"
report_checks -path_delay $check -through $pins -format full_clock_expanded -fields {cap slew fanout} -digits 1

# The fail net crosses from cluster 17 to the error gate in cluster 02
if {[$block findNet meco_fail] eq "NULL"} {
  utl::error FLW 993 "The fail net meco_fail is not in the database"
}
set error_d [get_pins -quiet {u_config.config_error*/D}]
if {[llength $error_d] != 1} {
  utl::error FLW 994 "No single D pin of the error register u_config.config_error*"
}
puts "Worst path through the fail net meco_fail into the error register:"
report_checks -path_delay $check -through [get_nets meco_fail] -to $error_d \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1

# Hold repair with the padding buffer of the flow settings
#
# The flow's dont-use list keeps RVT cells out of mapping and repair. Hold
# repair alone may pad with the buffer that DRU_HOLD_BUFFER names: an RVT
# buffer of the same size as the LVT one gives more delay a cell, so fewer
# cells close a hold miss. The buffer is freed for the hold repair only and
# barred again afterwards, so that setup repair and slew repair never pick it.
# An empty DRU_HOLD_BUFFER leaves the stock choice.

namespace eval dru {}

proc dru::repair_hold {repair args} {
  set buffer [expr {[info exists ::env(DRU_HOLD_BUFFER)] ? $::env(DRU_HOLD_BUFFER) : ""}]
  if {$buffer eq ""} {
    $repair -hold {*}$args
    return
  }
  set cells [get_lib_cells */$buffer]
  if {[llength $cells] == 0} {
    utl::error FLW 971 "Hold buffer $buffer is not in the libraries"
  }
  unset_dont_use $cells
  set failed [catch {$repair -hold {*}$args} message options]
  set_dont_use $cells
  if {$failed} {
    return -options $options $message
  }
}

# Count the hold buffers of a database by master, from their instance names
proc dru::report_hold_buffers {label} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total 0
  foreach {master count} $counts {
    incr total $count
  }
  puts "Hold buffers $label: $total ([join [lmap {master count} $counts {format "%s %d" $master $count}] ", "])"
}

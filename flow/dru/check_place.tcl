# Placement gate for CI

set failures {}
read_db $::env(DRU_ODB)
set block [ord::get_db_block]
puts "Checking $::env(DRU_ODB)"

# Read the slow corner's views
source $::env(DRU_ROOT)/flow/lib/libraries.tcl
dru::read_libraries slow

# Read the mode's constraints, which must match something everywhere and
# leave no endpoint unconstrained
set mode $::env(DRU_MODE)
set sdc $::env(DRU_ROOT)/constraints/$mode.sdc
if {[info exists ::env(DRU_SDC)]} {
  set sdc $::env(DRU_SDC)
}
puts "Mode $mode: $sdc"
if {[catch {tee -variable messages [list read_sdc $sdc]} error]} {
  lappend failures "$mode: $sdc does not read: $error"
  set messages ""
}
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "$mode: $line"
  }
}

# Free the scan enable before counting: OpenSTA passes no clock edge through
# an ICG whose test enable is held at 1, so in shift mode every gated register
# would look unclocked here, though sign-off times them
unset_case_analysis [get_ports scan_en]
tee -variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}

# Set the spare flops apart from the unclocked registers. Their clock pins
# stay tied low until a fix joins one to its leaf.
set unclocked 0
set spare_flops 0
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {(\d+) unclocked register} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {^spare_\d+_\w+/CLK$} $pin]} {
      incr spare_flops
    } else {
      incr unclocked
    }
  } else {
    set listing 0
  }
}
puts "$mode: $spare_flops spare flops with their clock pins tied, left out of the unclocked registers"
if {$unclocked > 0} {
  lappend failures "$mode: $unclocked unclocked registers"
}
foreach {pattern what} {
  {(\d+) unconstrained endpoint} "unconstrained endpoints"
  {(\d+) combinational loop} "combinational loops"
  {(\d+) register/latch pins? with multiple clocks} "registers with several clocks"
} {
  if {[regexp $pattern $report -> count]} {
    lappend failures "$mode: $count $what"
  }
}

# Check the macros: fixed, inside the L core and apart
set die [$block getDieArea]
set notch_x [expr {round(0.6 * [$die xMax])}]
set notch_y [expr {round(0.6 * [$die yMax])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  lassign $box left bottom right top
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]
      || ($right > $notch_x && $top > $notch_y)} {
    lappend failures "macro $name lies outside the L core"
  }
  foreach {other other_box} $macros {
    lassign $other_box other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
puts "[expr {[llength $macros] / 2}] macros checked"

# Check the supply: every supply pin on its net, each net with block pins, and
# each net's grid whole. The flow connects new buffers only at the end, so
# connect them here first.
global_connect
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {$pins == 0} {
    lappend failures "$net has no block pins"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at 0 (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  } elseif {!$message} {
    lappend failures "$net grid is not connected"
  }
}

# Report
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 921 "[llength $failures] placement checks failed"
}
puts "Placement checks passed"

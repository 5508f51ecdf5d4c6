# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the worst clock-pin slew of the registers
proc ::report_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} {
      lassign [list $slew [get_full_name $pin]] worst worst_pin
    }
  }
  puts [format "Worst register clock-pin slew %.1f ps at %s" $worst $worst_pin]
}
report_clock_pin_slew

# Move each leaf buffer of the tree to the middle of its registers. The tree
# builder leaves the branch points of a gated net where its H-tree puts them,
# and those that fall in a macro are legalized up to 100 um from their
# registers, which gave 92 ps of clock slew at TT on the weight unit's leaves.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0 || [lsearch -glob [lmap sink $sinks {$sink getName}] clkbuf_*] >= 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set middle_x [expr {round($sum_x / [llength $sinks])}]
  set middle_y [expr {round($sum_y / [llength $sinks])}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {abs($middle_x - $buffer_x) + abs($middle_y - $buffer_y) < 10 * $dbu} {
    continue
  }

  # Keep the buffer out of the macros' halos, next to the register nearest the middle
  set inside 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      set halo [expr {10 * $dbu}]
      if {$middle_x > [$box xMin] - $halo && $middle_x < [$box xMax] + $halo &&
          $middle_y > [$box yMin] - $halo && $middle_y < [$box yMax] + $halo} {
        set inside 1
      }
    }
  }
  if {$inside} {
    set nearest ""
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $middle_x) + abs($sink_y - $middle_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        lassign [list $distance $sink_x $sink_y] nearest target_x target_y
      }
    }
    lassign [list $target_x $target_y] middle_x middle_y
  }
  $inst setLocation $middle_x $middle_y
  incr moved
}
puts "Moved $moved leaf buffers to their registers"

# Split each leaf whose registers lie far apart. A leaf in the middle of its
# registers still leaves a long wire to the outliers: in run R10 the weight
# unit's operand leaf stood among eleven registers and drove two more 80 um
# away, whose clock-pin slew at TT read 63.7 ps against 60 (57.7 ps in R9).
# The registers more than 40 um from their leaf buffer move to a copy of it
# in their own middle, fed from the same net. A dummy load of the tree
# builder, whose output is open, stays on the leaf and does not stop the
# split: in run R13 one kept the weight unit's sum leaf whole, with two
# registers 62 um away at 60.09 ps of clock-pin slew at TT.
proc is_dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {[string match clkload* [$inst getName]] && $output ne "NULL" && [$output getNet] eq "NULL"}]
}
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  set registers {}
  set other 0
  foreach iterm [$output getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {[[$sink getMaster] findMTerm SI] ne "NULL"} {
      lappend registers $iterm
    } elseif {![is_dummy_load $sink]} {
      incr other
    }
  }
  if {$other > 0 || [llength $registers] < 2} {
    continue
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set far {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $buffer_x) + abs($sink_y - $buffer_y) > 40 * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $registers]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  set name clkbuf_split_$split
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Split [llength $far] of [llength $registers] registers from [$inst getName] to $name"
  incr split
}
puts "Split $split leaves"
detailed_placement

# Stitch the scan chains again, leaf by leaf
source $::env(DRU_ROOT)/flow/dru/restitch.tcl
estimate_parasitics -placement
report_clock_pin_slew

# Find the registers on port paths. The scan chains' first and last flops
# count too, as sign-off times scan_in and scan_out in the functional mode.
source /opt/signoff/sdc.tcl
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk scan_en}} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set port_registers {}
foreach cell [sta::get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
  dict set port_registers [get_full_name $cell] input
}
foreach cell [sta::get_fanin -to $data_outputs -startpoints_only -only_cells -flat] {
  dict set port_registers [get_full_name $cell] output
}
puts "[dict size $port_registers] registers on port paths"

# Delay each leaf whose port registers arrive well ahead of the mean of all
# registers at the slow corner, since sign-off allows them 44 ps either way.
# The delay goes in front of the leaf's driver, a tree buffer or a clock gate.
# A leaf that launches to an output port is delayed from 20 ps early, since
# an early launch needs hold padding against the output's zero minimum
# budget. A leaf of input-port registers alone is delayed only from 35 ps
# early: an early capture there saves hold padding on every input bit (1,192
# hold buffers on the input ports in trial H3, with these leaves delayed from
# 20 ps), and their input paths have over 400 ps of setup slack.
set delay_cell BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
  lassign [::clock_arrival::measure core_clk] clock_name register_pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set leaves {}
  set launching {}
  dict for {pin corners} $register_pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      set leaf [[$driver getInst] getName]
      dict lappend leaves $leaf [expr {[dict get $corners slow] * 1e12}]
      if {[dict get $port_registers [get_full_name [get_cells -of_objects $pin]]] eq "output"} {
        dict set launching $leaf 1
      }
    }
  }
  set delayed 0
  set spread {}
  dict for {leaf arrivals} $leaves {
    set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    lappend spread $early $late
    set threshold [expr {[dict exists $launching $leaf] ? 20.0 : 35.0}]
    if {$early < $threshold || $late > 5.0} {
      continue
    }
    set leaf_inst [$block findInst $leaf]
    set input [$leaf_inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$leaf_inst findITerm A]
    }
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set name [format "clkdelay_%d_%s" $round [regsub -all {[^A-Za-z0-9]+} $leaf _]]
    insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] \
      -load_pins [get_pins $leaf/[[$input getMTerm] getName]] \
      -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "Delayed %s, whose %d port registers arrive %.1f to %.1f ps from the mean" \
      $leaf [llength $arrivals] [expr {-$early}] $late]
    incr delayed
  }
  set earliest [tcl::mathfunc::max {*}[lmap {early late} $spread {set early}]]
  set latest [tcl::mathfunc::max {*}[lmap {early late} $spread {set late}]]
  puts [format "Port registers from %.1f ps early to %.1f ps late at the slow corner" $earliest $latest]
  if {$delayed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Read the constraints again now that the tree is built, so that port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DRU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the tree's nets that the clock port reaches through buffers alone
set root [[$block findBTerm clk] getNet]
set queue [list $root]
set taps {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
      lappend taps $inst
    }
  }
}

# Hang each SRAM clock pin on the ungated buffer within 40 um whose output
# arrives closest to 60 ps ahead of the registers' mean. An early SRAM clock
# leaves its 50 ps input hold to the clock skew instead of to hold buffers on
# every input bit, and shortens the read paths, while the write paths from the
# port registers have slack to spare. Farther buffers would add more wire
# delay than they save.
#
# Where no buffer within 40 um comes within 10 ps of that (the cost RAMs in
# run R8 were clocked 5 to 21 ps after the mean, and about 2,000 hold buffers
# padded their inputs), the pin gets a buffer of its own beside the macro,
# fed from the buffer within 150 um whose output plus the new buffer's delay
# comes closest to the aim. The new buffer's delay is measured once placed,
# and the feeding buffer chosen again if the arrival missed by over 10 ps.
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set target [expr {[dict get $means slow] * 1e12 - 60.0}]
puts [format "Register mean clock arrival %.1f ps at the slow corner" [expr {$target + 60.0}]]
set arrivals {}
foreach tap $taps {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$tap getName]/Y] vertices] 0] rise]
  if {[dict exists $arrival core_clk slow]} {
    dict set arrivals $tap [expr {[dict get $arrival core_clk slow] * 1e12}]
  }
}

# The tap within a distance whose arrival plus a delay comes closest to the
# aim. A far tap feeds only buffers, so that the long wire to the SRAM's own
# buffer slows no register.
proc closest_tap {arrivals pin_x pin_y reach delay target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  dict for {tap arrival} $arrivals {
    if {$reach > 40.0} {
      set registers 0
      foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm SI] ne "NULL" || [$master isBlock]} {
          incr registers
        }
      }
      if {$registers > 0} {
        continue
      }
    }
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $tap $cost $arrival $distance]
    }
  }
  return $best
}

proc macro_pin_arrival {macro_name} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $macro_name/clk] vertices] 0] rise]
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach {macro_name old_net} $::dru_macro_clocks {
  set macro [$block findInst $macro_name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best [closest_tap $arrivals $pin_x $pin_y 40.0 0.0 $target]
  if {$best ne "" && [lindex $best 1] <= 10.0} {
    lassign $best tap cost arrival distance
    $clock_pin connect [[$tap findITerm Y] getNet]
    puts [format "Clocked %s from %s, arriving at %.1f ps, %.1f um away" $macro_name [$tap getName] \
      $arrival $distance]
    continue
  }

  # A buffer of its own, outside the halo on the macro's pin side
  set box [$macro getBBox]
  set halo [expr {11 * $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo - 2 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  set name clkbuf_sram_$index
  incr index
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set delay 20.0
  for {set round 1} {$round <= 2} {incr round} {
    set best [closest_tap $arrivals $buffer_x $pin_y 150.0 $delay $target]
    if {$best eq ""} {
      utl::error FLW 941 "No clock buffer for $macro_name"
    }
    lassign $best tap cost arrival distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$tap findITerm Y] getNet]
    estimate_parasitics -placement
    set pin_arrival [macro_pin_arrival $macro_name]
    puts [format "Clocked %s through %s from %s, %.1f um away, tap at %.1f ps, pin at %.1f ps" \
      $macro_name $name [$tap getName] $distance $arrival $pin_arrival]
    if {abs($pin_arrival - $target) <= 10.0} {
      break
    }
    set delay [expr {$pin_arrival - $arrival}]
  }
}
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold
source $::env(DRU_ROOT)/flow/lib/hold.tcl
repair_timing_helper -setup
dru::repair_hold repair_timing_helper
dru::report_hold_buffers "after the clock-tree stage"

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold buffers and scan hops of a database
#
# Counts the scan hops, from one flop's QN (or a chain's scan input buffer)
# to the next flop's SI (or the chain's scan output buffer), by whether the
# two ends hang on the same clock net and by the hold buffers on the hop.
# Then sorts the hold buffers (instances named hold<n> by the resizer) by
# what they drive, followed through buffers and inverters (scan inputs,
# register data inputs, SRAM inputs, output ports or other logic), and by
# what drives them, followed back in the same way (an input port, a
# register, an SRAM or other logic). A database
# without scan flops or without the chains' port buffers stops the report.

read_db $::env(DRU_ODB)
set block [ord::get_db_block]
puts "Hold report of $::env(DRU_ODB)"

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The clock net of a hop's end: a flop's CLK net, or the chain's own name
# for a scan port buffer
proc hop_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return port
  }
  return [[$clock getNet] getName]
}

# Walk back from a pin through buffers and inverters to the driving cell,
# counting the hold buffers and other repeaters on the way
proc walk_back {iterm} {
  set holds 0
  set repeaters 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 981 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [list "" $holds $repeaters]
      }
      utl::error FLW 982 "Net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_hold $inst]} {
      incr holds
    } elseif {[is_repeater $inst] && ![string match scan_input_* [$inst getName]]} {
      incr repeaters
    } else {
      return [list $inst $holds $repeaters]
    }
    set iterm [$inst findITerm A]
  }
}

# Scan hops
set hops {same 0 other 0 port 0 same_padded 0 other_padded 0 port_padded 0 hold_buffers 0}
set ends {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend ends [$inst findITerm SI]
  } elseif {[string match scan_output_* [$inst getName]]} {
    lappend ends [$inst findITerm A]
  }
}
set flops 0
set outputs 0
foreach end $ends {
  set capture [$end getInst]
  if {[string match scan_output_* [$capture getName]]} {
    incr outputs
  } else {
    incr flops
  }
  lassign [walk_back $end] launch holds repeaters
  if {$launch eq ""} {
    utl::error FLW 983 "Scan input of [$capture getName] comes from a port without its buffer"
  }
  if {[hop_clock $launch] eq "port" || [hop_clock $capture] eq "port"} {
    set kind port
  } elseif {[hop_clock $launch] eq [hop_clock $capture]} {
    set kind same
  } else {
    set kind other
  }
  dict incr hops $kind
  if {$holds > 0} {
    dict incr hops ${kind}_padded
    dict incr hops hold_buffers $holds
  }
}
if {$flops == 0 || $outputs != 8} {
  utl::error FLW 984 "$flops scan flops and $outputs scan output buffers, not a stitched database"
}
puts "Spare flops, on no chain and left out of the hops: $spare_flops"
puts [format "Scan hops between flops: %d, same clock net %d (%d with hold buffers), other clock net %d (%d with hold buffers)" \
  [expr {[dict get $hops same] + [dict get $hops other]}] [dict get $hops same] [dict get $hops same_padded] \
  [dict get $hops other] [dict get $hops other_padded]]
puts [format "Scan hops from or to a port buffer: %d (%d with hold buffers); %d hold buffers on all scan hops" \
  [dict get $hops port] [dict get $hops port_padded] [dict get $hops hold_buffers]]

# What a net feeds, followed through buffers and inverters
proc sink_classes {net} {
  set classes {}
  foreach bterm [$net getBTerms] {
    dict set classes "output port" 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      dict set classes "SRAM input" 1
    } elseif {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set classes [expr {$pin eq "SI" ? "scan input" : "register data input"}] 1
    } elseif {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach class [dict keys [sink_classes $output]] {
          dict set classes $class 1
        }
      }
    } else {
      dict set classes "other logic" 1
    }
  }
  return $classes
}

# Hold buffers by what they feed, the first of a string of hold buffers
# standing for all of it
set classes {}
set masters {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set class [lsort [dict keys [sink_classes [[$inst findITerm Y] getNet]]]]
  if {[llength $class] == 0} {
    set class {"no load"}
  }
  set source [lindex [walk_back [$inst findITerm A]] 0]
  if {$source eq ""} {
    set source "input port"
  } elseif {[[$source getMaster] findMTerm SI] ne "NULL"} {
    set source "register"
  } elseif {[[$source getMaster] isBlock]} {
    set source "SRAM"
  } else {
    set source "logic"
  }
  dict incr classes "[join $class " and "] from $source"

}
puts "Hold buffers: $total"
foreach {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "  feeding %-60s %6d" $class $count]
}

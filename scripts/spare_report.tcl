# Spare cell report

read_db $::env(DRU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit [expr {double($dbu) * $dbu}]
set reach $::env(DRU_SPARE_REACH)
set keep [expr {round($::env(DRU_SPARE_EDGE) * $dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set failures {}
puts "Spare cells of $::env(DRU_ODB)"

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort the cells into spares by cluster, registers and the rest
set clusters {}
set registers {}
set kinds {}
set kind_area {}
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_[0-9]+)_} $name -> cluster]} {
    dict lappend clusters $cluster $inst
    dict incr kinds [$master getName]
    dict incr kind_area [$master getName] $area
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    lappend registers $inst
  }
}
if {[dict size $clusters] == 0} {
  utl::error FLW 990 "No spare cells in $::env(DRU_ODB)"
}

# Kinds, counts and area
set spare_area 0
set spare_cells 0
set ties 0
set flops 0
puts [format "%-24s %6s %9s" kind count "area um2"]
foreach kind [lsort [dict keys $kinds]] {
  set count [dict get $kinds $kind]
  set area [dict get $kind_area $kind]
  puts [format "%-24s %6d %9.2f" $kind $count [expr {$area / $unit}]]
  set spare_area [expr {$spare_area + $area}]
  if {[string match TIE* $kind]} {
    incr ties $count
  } else {
    incr spare_cells $count
  }
  if {[string match SDF* $kind]} {
    incr flops $count
  }
}
puts [format "Spares: %d cells (%d flops) and %d tie cells in %d clusters, %.1f um2, %.2f%% of the standard-cell area (%.1f um2)" \
  $spare_cells $flops $ties [dict size $clusters] [expr {$spare_area / $unit}] [expr {100.0 * $spare_area / $cell_area}] \
  [expr {$cell_area / $unit}]]

# Sort out the spares that a metal-only fix has connected: their output
# drives a net
set used {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        dict set used [$inst getName] [list $cluster [$master getName] [[$iterm getNet] getName]]
      }
    }
  }
}
puts [format "Used spares: %d; unused: %d" [dict size $used] [expr {$spare_cells - [dict size $used]}]]
dict for {name info} $used {
  lassign $info cluster master net
  puts [format "  used %-24s %-22s drives %s" $name $master $net]
}

# Check each spare: kept from repair, every input of an unused one on a tie
# cell of its cluster and its output open, and clear of the notch, the
# macros' halos and the edges
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {round(0.6 * [$die xMax])}]
set notch_y [expr {round(0.6 * [$die yMax])}]
set centres {}
dict for {cluster insts} $clusters {
  set sum_x 0
  set sum_y 0
  set ties 0
  foreach inst $insts {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$inst isDoNotTouch]} {
      lappend failures "$name is not dont_touch"
    }
    if {[$master getType] eq "CORE_TIELOW" || [$master getType] eq "CORE_TIEHIGH"} {
      incr ties
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [dict exists $used $name]} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [$master getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
          lappend failures "$name/[$mterm getName] drives [$net getName]"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}
              && [string match ${cluster}_* [[$driver getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend failures "$name/[$mterm getName] is not tied by a tie cell of its cluster"
      }
    }
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x - [$core xMin] - $keep && [$box yMax] > $notch_y - [$core yMin] - $keep} {
      lappend failures "$name lies in the notch or its edge band"
    }
    if {[$box xMin] < [$core xMin] + $keep || [$box xMax] > [$core xMax] - $keep
        || [$box yMin] < [$core yMin] + $keep || [$box yMax] > [$core yMax] - $keep} {
      lappend failures "$name lies in the core's edge band"
    }
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMax] > [$macro_box xMin] - $halo_x * $dbu && [$box xMin] < [$macro_box xMax] + $halo_x * $dbu
          && [$box yMax] > [$macro_box yMin] - $halo_y * $dbu && [$box yMin] < [$macro_box yMax] + $halo_y * $dbu} {
        lappend failures "$name lies in the halo of [$macro getName]"
      }
    }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$ties == 0} {
    lappend failures "$cluster has no tie cell"
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Spread of each cluster about its centre
set spread 0
dict for {cluster insts} $clusters {
  lassign [dict get $centres $cluster] cx cy
  foreach inst $insts {
    lassign [centre $inst] x y
    set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
  }
}
puts [format "Largest distance of a spare from its cluster's centre: %.1f um" $spread]

# Distance from each register to the nearest cluster centre, and the spares
# that a fix at the worst-served register can reach
set worst 0
set worst_name ""
set fewest_gates 1e9
set fewest_flops 1e9
set cluster_gates {}
set cluster_flops {}
dict for {cluster insts} $clusters {
  set gates 0
  set cluster_flop_count 0
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    if {[string match SDF* $master_name]} {
      incr cluster_flop_count
    } elseif {![string match TIE* $master_name]} {
      incr gates
    }
  }
  dict set cluster_gates $cluster $gates
  dict set cluster_flops $cluster $cluster_flop_count
}
# On a globally placed database a register over the notch is taken at the
# notch's nearer edge, where legalization puts it, as the spare stage does.
# Later databases are judged as placed.
set global_placement [expr {[info exists ::env(DRU_SPARE_GLOBAL)] && $::env(DRU_SPARE_GLOBAL) eq "1"}]
set notch_left [expr {$notch_x / double($dbu)}]
set notch_bottom [expr {$notch_y / double($dbu)}]
set over_notch 0
foreach register $registers {
  lassign [centre $register] x y
  if {$x > $notch_left && $y > $notch_bottom} {
    incr over_notch
    if {$global_placement} {
      if {$x - $notch_left < $y - $notch_bottom} {
        set x $notch_left
      } else {
        set y $notch_bottom
      }
    }
  }
  set nearest 1e9
  set gates 0
  set reachable_flops 0
  dict for {cluster point} $centres {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $reach} {
      incr gates [dict get $cluster_gates $cluster]
      incr reachable_flops [dict get $cluster_flops $cluster]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$register getName]
  }
  set fewest_gates [expr {min($fewest_gates, $gates)}]
  set fewest_flops [expr {min($fewest_flops, $reachable_flops)}]
}
if {$global_placement} {
  puts "Registers over the notch, taken at its nearer edge: $over_notch"
} elseif {$over_notch > 0} {
  lappend failures "$over_notch registers lie over the notch"
}
puts [format "Registers: %d; largest distance to the nearest cluster %.1f um (%s)" \
  [llength $registers] $worst $worst_name]
puts [format "Within %.0f um of every register: at least %d unused spare gates and %d spare flops" \
  $reach $fewest_gates $fewest_flops]
if {$worst > $reach} {
  lappend failures [format "register %s is %.1f um from the nearest cluster, over %.0f um" $worst_name $worst $reach]
}

# Verdict
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 991 "[llength $failures] spare cell checks failed"
}
puts "Spare cell checks passed"

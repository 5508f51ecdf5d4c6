# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(DRU_SPARE_VT)
set reach $::env(DRU_SPARE_REACH)
set pitch $::env(DRU_SPARE_PITCH)
set edge $::env(DRU_SPARE_EDGE)
set row_width $::env(DRU_SPARE_ROW_WIDTH)

# Resolve the kit's masters
set kit {}
foreach item $::env(DRU_SPARE_CELLS) {
  lassign [split $item :] kind count
  set master [$db findMaster ${kind}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No master ${kind}_ASAP7_75t_$vt for the spare kind $kind"
  }
  lappend kit $kind $count $master
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]

# Count the netlist's own cells of each kind
set used {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> kind]} {
    dict incr used $kind
  }
}
foreach {kind count master} $kit {
  regexp {^([A-Z0-9]+?)(x|xp)} $kind -> family
  set family_count 0
  dict for {name number} $used {
    if {[regexp "^${family}(x|xp)" $name]} {
      incr family_count $number
    }
  }
  puts [format "Netlist cells of the kind %-8s %6d, of %s itself %6d" $family $family_count $kind \
    [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]]
}

# Collect the registers by the centres of their cells, in um. Global
# placement can leave a cost port register over the notch, which has no rows,
# so such a register is taken at the nearer of the notch's edges, where
# legalization will put it.
set die [$block getDieArea]
set notch_left [expr {0.6 * [$die xMax] / $dbu}]
set notch_bottom [expr {0.6 * [$die yMax] / $dbu}]
set registers {}
set over_notch 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x > $notch_left && $y > $notch_bottom} {
      if {$x - $notch_left < $y - $notch_bottom} {
        set x $notch_left
      } else {
        set y $notch_bottom
      }
      incr over_notch
    }
    lappend registers [list $x $y]
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 941 "No registers to place spares near"
}
puts "Registers over the notch, taken at its nearer edge: $over_notch"

# Map the row segments, which leave out the notch and the macros' halos
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Lay out one cluster in rows no wider than DRU_SPARE_ROW_WIDTH. Each row
# starts with a tie cell of its own, which keeps a tie's fanout near ten.
set layout [list [list tie 0 $tie_master 0 0]]
set x [$tie_master getWidth]
set row 0
set limit [expr {round($row_width * $dbu)}]
foreach {kind count master} $kit {
  for {set i 0} {$i < $count} {incr i} {
    set width [$master getWidth]
    if {$x + $width > $limit} {
      incr row
      lappend layout [list tie $row $tie_master 0 $row]
      set x [$tie_master getWidth]
    }
    lappend layout [list $kind $i $master $x $row]
    incr x $width
  }
}
set cluster_rows [expr {$row + 1}]
set cluster_width $limit

# A cluster fits where every row it spans has one segment around it, and it
# keeps DRU_SPARE_EDGE from the L core's edges, where the port registers lie.
# The band is widened by DRU_SPARE_MARGIN here, because legalization moved a
# tie cell of a cluster placed at its edge one row into it (run R12).
set core [$block getCoreArea]
set notch_x [expr {round(0.6 * [$die xMax]) - [$core xMin]}]
set notch_y [expr {round(0.6 * [$die yMax]) - [$core yMin]}]
set keep [expr {round(($edge + $::env(DRU_SPARE_MARGIN)) * $dbu)}]
proc cluster_fits {x row_index} {
  upvar 1 rows rows row_ys row_ys cluster_rows cluster_rows cluster_width cluster_width \
    core core notch_x notch_x notch_y notch_y keep keep row_height row_height
  if {$row_index < 0 || $row_index + $cluster_rows > [llength $row_ys]} {
    return 0
  }
  set bottom [lindex $row_ys $row_index]
  set top [expr {$bottom + $cluster_rows * $row_height}]
  set right [expr {$x + $cluster_width}]
  if {$x < [$core xMin] + $keep || $right > [$core xMax] - $keep
      || $bottom < [$core yMin] + $keep || $top > [$core yMax] - $keep} {
    return 0
  }
  if {$right > $notch_x - $keep && $top > $notch_y - $keep} {
    return 0
  }
  for {set i 0} {$i < $cluster_rows} {incr i} {
    set y [lindex $row_ys [expr {$row_index + $i}]]
    if {$y != $bottom + $i * $row_height} {
      return 0
    }
    set inside 0
    foreach segment [dict get $rows $y] {
      if {[lindex $segment 0] <= $x && $right <= [lindex $segment 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# Find the fitting cluster origin nearest to a point in um, searched over
# whole sites and rows within a radius. Returns x, row index and distance.
proc nearest_fit {px py radius} {
  upvar 1 rows rows row_ys row_ys cluster_rows cluster_rows cluster_width cluster_width \
    core core notch_x notch_x notch_y notch_y keep keep row_height row_height dbu dbu site_width site_width
  set first_y [lindex $row_ys 0]
  set centre_row [expr {round(($py * $dbu - $first_y - $cluster_rows * $row_height / 2.0) / $row_height)}]
  set centre_x [expr {round(($px * $dbu - $cluster_width / 2.0) / $site_width) * $site_width}]
  set best {}
  set rows_out [expr {int($radius * $dbu / $row_height) + 1}]
  set step [expr {4 * $site_width}]
  set sites_out [expr {int($radius * $dbu / $step) + 1}]
  for {set dr -$rows_out} {$dr <= $rows_out} {incr dr} {
    for {set ds -$sites_out} {$ds <= $sites_out} {incr ds} {
      set x [expr {$centre_x + $ds * $step}]
      set row_index [expr {$centre_row + $dr}]
      set distance [expr {hypot($ds * $step, $dr * $row_height) / $dbu}]
      if {$distance > $radius || ([llength $best] > 0 && $distance >= [lindex $best 2])} {
        continue
      }
      if {[cluster_fits $x $row_index]} {
        set best [list $x $row_index $distance]
      }
    }
  }
  return $best
}

# Centre of a cluster at an origin, in um
proc cluster_centre {x row_index} {
  upvar 1 row_ys row_ys cluster_rows cluster_rows cluster_width cluster_width row_height row_height dbu dbu
  return [list [expr {($x + $cluster_width / 2.0) / $dbu}] \
    [expr {([lindex $row_ys $row_index] + $cluster_rows * $row_height / 2.0) / $dbu}]]
}

# Start from an even grid over the core, keeping the points that have a
# register within reach, each moved to the nearest place that fits
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($core_width / $pitch))}]
set lines [expr {int(ceil($core_height / $pitch))}]
set sites {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set px [expr {[$core xMin] / double($dbu) + ($i + 0.5) * $core_width / $columns}]
    set py [expr {[$core yMin] / double($dbu) + ($j + 0.5) * $core_height / $lines}]
    set near 0
    foreach register $registers {
      if {hypot([lindex $register 0] - $px, [lindex $register 1] - $py) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set fit [nearest_fit $px $py [expr {$pitch / 2.0}]]
    if {[llength $fit] > 0} {
      lappend sites [lrange $fit 0 1]
    }
  }
}
puts "Spare clusters on the grid: [llength $sites] of [expr {$columns * $lines}] points"

# Add a cluster for each register still out of reach, the nearest place to
# it that fits. The margin allows for the moves of detailed placement.
set design_reach [expr {$reach - $::env(DRU_SPARE_MARGIN)}]
proc uncovered {} {
  upvar 1 registers registers sites sites design_reach design_reach row_ys row_ys \
    cluster_rows cluster_rows cluster_width cluster_width row_height row_height dbu dbu
  set centres [lmap site $sites {cluster_centre {*}$site}]
  set left {}
  foreach register $registers {
    lassign $register rx ry
    set covered 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $rx, [lindex $centre 1] - $ry) <= $design_reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $register
    }
  }
  return $left
}
set added 0
while {[llength [set left [uncovered]]] > 0} {
  lassign [lindex $left 0] rx ry
  set fit [nearest_fit $rx $ry $design_reach]
  if {[llength $fit] == 0} {
    utl::error FLW 942 [format "No room for a spare cluster within %.1f um of the register at (%.1f, %.1f)" \
      $design_reach $rx $ry]
  }
  lappend sites [lrange $fit 0 1]
  incr added
}
puts "Spare clusters added for registers out of reach: $added"

# Place each cluster's cells, tie their inputs low and keep them from repair.
# Spare flops stay off the clock tree and the scan chains.
set index 0
set spare_area 0
set counts {}
set spares {}
foreach site [lsort -index 1 -integer [lsort -index 0 -integer $sites]] {
  lassign $site origin_x row_index
  set prefix [format "spare_%02d" $index]
  set lows {}
  foreach cell $layout {
    lassign $cell kind i master x row
    set y [lindex $row_ys [expr {$row_index + $row}]]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    if {$kind eq "tie"} {
      set low [odb::dbNet_create $block ${prefix}_low_$row]
      lappend lows $low
      set inst [odb::dbInst_create $block $master ${prefix}_tie_$row]
      [$inst findITerm L] connect $low
    } else {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $low
        }
      }
      dict incr counts $kind
    }
    $inst setOrient $orient
    $inst setLocation [expr {$origin_x + $x}] $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
  foreach low $lows {
    $low setDoNotTouch 1
  }
  incr index
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Report
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set unit [expr {double($dbu) * $dbu}]
foreach {kind count master} $kit {
  puts [format "Spare %-20s %4d" [$master getName] [dict get $counts $kind]]
}
puts [format "Spare clusters: %d of %d cells each in %d rows, %d spare cells and %d tie cells, %.1f um2, %.2f%% of the standard-cell area" \
  $index [llength $layout] $cluster_rows [expr {$index * ([llength $layout] - $cluster_rows)}] [expr {$index * $cluster_rows}] \
  [expr {$spare_area / $unit}] [expr {100.0 * $spare_area / $cell_area}]]

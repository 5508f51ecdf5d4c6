# Scan chains ordered by clock leaf
#
# The chains are first stitched by position before the tree (stitch.tcl). A
# hop between flops on different leaves needs hold padding in shift mode at
# FF wherever the two leaves arrive far apart. Once the tree is built, the
# flops are stitched again so that a chain moves to another leaf only after
# the last flop of a leaf's group. The chains stay eight strips of the die,
# west to east, balanced to within one flop, and each runs north through the
# west half of its strip and back south through the east half, from its own
# scan input buffer to its own scan output buffer.

set block [ord::get_db_block]
set chains 8

# Group the scan flops by the net on their clock pin, each flop with the
# center of its cell
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 961 "Scan flop [$inst getName] has no clock net"
  }
  set box [$inst getBBox]
  dict lappend groups [$clock_net getName] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr total
}
if {$total < $chains} {
  utl::error FLW 962 "Only $total scan flops for $chains chains"
}

# The center of a list of flops
proc flop_center {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Order the groups by the x of their centers and cut the sequence into one
# strip a chain by flop count. A group that crosses a cut is split there.
set keyed {}
dict for {net flops} $groups {
  lassign [flop_center $flops] center_x center_y
  lappend keyed [list $center_x $net]
}
set sequence {}
foreach item [lsort -real -index 0 $keyed] {
  set net [lindex $item 1]
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 [dict get $groups $net]]] {
    lappend sequence [list $net {*}$flop]
  }
}

# Order the flops of one leaf group, nearest first from a point, and return
# them with the point where the group ends
proc order_group {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        lassign [list $index $distance] best best_distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered [lindex $flop 0]
    lassign [lrange $flop 1 2] x y
  }
  return [list $ordered $x $y]
}

# Order the pieces of one chain: the pieces of the west half northward by the
# y of their centers, those of the east half southward, each piece's flops
# nearest first from the end of the piece before
proc order_chain {pieces start_x start_y} {
  set count 0
  foreach piece $pieces {
    incr count [llength [lindex $piece 1]]
  }
  set west {}
  set east {}
  set seen 0
  foreach piece $pieces {
    lassign [flop_center [lindex $piece 1]] center_x center_y
    if {$seen < $count / 2} {
      lappend west [list $center_y $piece]
    } else {
      lappend east [list $center_y $piece]
    }
    incr seen [llength [lindex $piece 1]]
  }
  set order {}
  lassign [list $start_x $start_y] x y
  foreach item [concat [lsort -real -increasing -index 0 $west] [lsort -real -decreasing -index 0 $east]] {
    lassign [order_group [lindex $item 1 1] $x $y] ordered x y
    lappend order {*}$ordered
  }
  return $order
}

# Remove the buffers and inverters that drove only old scan inputs, with
# their nets, once the scan inputs have left them
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Stitch each chain from its scan input buffer through its flops to its scan
# output buffer
set old_nets {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set pieces {}
  foreach flop [lrange $sequence $first $last] {
    lassign $flop net inst x y
    if {[llength $pieces] == 0 || [lindex $pieces end 0] ne $net} {
      lappend pieces [list $net {}]
    }
    lset pieces end 1 [concat [lindex $pieces end 1] [list [list $inst $x $y]]]
  }

  set input_buffer [$block findInst scan_input_$chain]
  set output_buffer [$block findInst scan_output_$chain]
  if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
    utl::error FLW 963 "Chain $chain has no scan port buffers"
  }
  set previous [[$input_buffer findITerm Y] getNet]
  lassign [$input_buffer getLocation] start_x start_y
  set order [order_chain $pieces $start_x $start_y]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $previous} {
      lappend old_nets [$old_net getName]
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set output_input [$output_buffer findITerm A]
  set old_net [$output_input getNet]
  if {$old_net ne $previous} {
    lappend old_nets [$old_net getName]
    $output_input disconnect
    $output_input connect $previous
  }
  incr stitched [llength $order]
  puts "Scan chain $chain: [llength $order] flops on [llength $pieces] leaves"
}
if {$stitched != $total} {
  utl::error FLW 964 "Stitched $stitched of $total scan flops"
}

set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_unloaded $net]
  }
}
puts "Stitched $total scan flops again by clock leaf, [dict size $groups] leaves; removed $removed unloaded scan buffers"

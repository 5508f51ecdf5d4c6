# Shapes of wires, shared by the held-wire routing session and the splice
#
# A wire's shapes are its items: {L layer xl yl xh yh} for a segment or a
# patch rectangle, {V via tech|block x y} for a via at its origin, all in
# database units. Items expand to rectangles "layer xl yl xh yh", one per
# via box, for comparing two sessions.

# Segments and vias from the path iterator, and the router's patch
# rectangles, which the path iterator leaves out, from the decoder. A patch
# is given as offsets from the last point, on the path's layer; its offsets
# are read from the wire's data, since the decoder's getRect has no Tcl
# binding.
proc meco_wire_items {wire} {
  set items {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind block
        }
        set via_box [$via getBBox]
        lappend items [list V [$via getName] $kind \
          [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
      } else {
        lappend items [list L [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      4 { lassign [$decoder getPoint] x y }
      5 { lassign [$decoder getPoint_ext] x y }
      8 {
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
        set x1 [expr {$x + $dx1}]
        set x2 [expr {$x + $dx2}]
        set y1 [expr {$y + $dy1}]
        set y2 [expr {$y + $dy2}]
        lappend items [list L [[$decoder getLayer] getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
          [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
      12 { break }
    }
  }
  return $items
}

# The special wires of a net, as items
proc meco_special_items {net} {
  set items {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
          set kind block
        }
        set via_box [$via getBBox]
        lappend items [list V [$via getName] $kind \
          [expr {[$sbox xMin] - [$via_box xMin]}] [expr {[$sbox yMin] - [$via_box yMin]}]]
      } else {
        lappend items [list L [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $items
}

proc meco_find_via {block name kind} {
  if {$kind eq "tech"} {
    return [[[ord::get_db] getTech] findVia $name]
  }
  return [$block findVia $name]
}

# A via's boxes about its origin, read once per via
proc meco_via_boxes {block name kind} {
  global meco_via_cache
  if {![info exists meco_via_cache($kind,$name)]} {
    set via [meco_find_via $block $name $kind]
    if {$via eq "NULL"} {
      utl::error FLW 976 "Via $name is not in the database"
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set meco_via_cache($kind,$name) $boxes
  }
  return $meco_via_cache($kind,$name)
}

# Items as rectangles, each via as its boxes on their layers
proc meco_item_rects {block items} {
  set rects {}
  foreach item $items {
    if {[lindex $item 0] eq "L"} {
      lappend rects [lrange $item 1 end]
      continue
    }
    lassign $item - name kind x y
    foreach box [meco_via_boxes $block $name $kind] {
      lassign $box layer xl yl xh yh
      lappend rects [list $layer [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]]
    }
  }
  return [lsort -unique $rects]
}

# Turn a routed net into special wires of the same items; returns the count
proc meco_hold_net {block net items} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "L"} {
      lassign $item - layer xl yl xh yh
      odb::dbSBox_create $special [[[ord::get_db] getTech] findLayer $layer] $xl $yl $xh $yh NONE
    } else {
      lassign $item - name kind x y
      odb::dbSBox_create $special [meco_find_via $block $name $kind] $x $y NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return [llength $items]
}

# Rectangles of the given nets, one line each: net layer xl yl xh yh. A
# net's shapes are read from its wire if it has one, else from its special
# wires.
proc meco_shape_lines {block names} {
  set lines {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 977 "Net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set items [meco_wire_items $wire]
    } else {
      set items [meco_special_items $net]
    }
    foreach rect [meco_item_rects $block $items] {
      lappend lines [list $name {*}$rect]
    }
  }
  return $lines
}

# Names of the nets in boxes (each net's bounding box given) that have a
# rectangle within margin of one of the given rectangles; rectangles are
# lists of layer xl yl xh yh, binned on a grid of bin database units
proc meco_nets_near {block net_boxes rects margin bin} {
  set grid [dict create]
  foreach rect $rects {
    lassign $rect - xl yl xh yh
    set xl [expr {$xl - $margin}]
    set yl [expr {$yl - $margin}]
    set xh [expr {$xh + $margin}]
    set yh [expr {$yh + $margin}]
    for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
      for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
        dict lappend grid $i,$j [list $xl $yl $xh $yh]
      }
    }
  }
  set near {}
  dict for {name box} $net_boxes {
    lassign $box bxl byl bxh byh
    set candidate 0
    for {set i [expr {$bxl / $bin}]} {$i <= $bxh / $bin && !$candidate} {incr i} {
      for {set j [expr {$byl / $bin}]} {$j <= $byh / $bin} {incr j} {
        if {[dict exists $grid $i,$j]} {
          set candidate 1
          break
        }
      }
    }
    if {!$candidate} {
      continue
    }
    set found 0
    foreach line [meco_shape_lines $block [list $name]] {
      lassign $line - - xl yl xh yh
      for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin && !$found} {incr i} {
        for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin && !$found} {incr j} {
          if {![dict exists $grid $i,$j]} {
            continue
          }
          foreach box [dict get $grid $i,$j] {
            lassign $box gxl gyl gxh gyh
            if {$xl <= $gxh && $xh >= $gxl && $yl <= $gyh && $yh >= $gyl} {
              set found 1
              break
            }
          }
        }
      }
      if {$found} {
        lappend near $name
        break
      }
    }
  }
  return $near
}

# Bounding box of items, via boxes included
proc meco_items_box {block items} {
  set box {}
  foreach rect [meco_item_rects $block $items] {
    lassign $rect - xl yl xh yh
    if {$box eq {}} {
      set box [list $xl $yl $xh $yh]
    } else {
      lassign $box bxl byl bxh byh
      set box [list [expr {min($bxl, $xl)}] [expr {min($byl, $yl)}] [expr {max($bxh, $xh)}] [expr {max($byh, $yh)}]]
    }
  }
  return $box
}

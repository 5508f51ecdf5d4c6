# Abstract LEF of the L

read_db $::env(DRU_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
puts "Abstract of $::env(DRU_ODB)"

# Write the stock abstract, whose obstructions cover the whole bounding box
set bbox_lef $::env(DRU_LEF_BBOX)
write_abstract_lef -bloat_occupied_layers $bbox_lef

# Cut the die outline into horizontal bands of rectangles
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point getX] [$point getY]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set levels [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set bands {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend bands [list $left $bottom $right $top]
  }
}
puts "Die outline: [llength $outline] corners, [llength $bands] bands"

# Clip every obstruction to the bands, so that the notch stays free for the
# chip's own cells and wires. The clipped obstructions alone give the outline,
# because the kit's technology LEF has no OVERLAP layer, and an OVERLAP polygon
# makes OpenROAD drop the obstructions that follow it (ODB-0176).
set input [open $bbox_lef]
set output [open $::env(DRU_LEF) w]
set in_obstruction 0
set kept 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    foreach band $bands {
      set left [expr {max([lindex $rect 0], [lindex $band 0])}]
      set bottom [expr {max([lindex $rect 1], [lindex $band 1])}]
      set right [expr {min([lindex $rect 2], [lindex $band 2])}]
      set top [expr {min([lindex $rect 3], [lindex $band 3])}]
      if {$left < $right && $bottom < $top} {
        puts $output [format "%sRECT %s %s %s %s ;" $indent \
          {*}[lmap value [list $left $bottom $right $top] {expr {double($value) / $units}}]]
        incr kept
      }
    }
    continue
  } elseif {$in_obstruction && [regexp {^\s*(POLYGON|RECT)\y} $line]} {
    utl::error FLW 961 "Obstruction shape not understood: $line"
  }
  puts $output $line
}
close $input
close $output
puts "Wrote $::env(DRU_LEF) with $kept obstruction rectangles"

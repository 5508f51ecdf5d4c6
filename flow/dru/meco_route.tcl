# Held-wire routing of the patch's nets

# Load the patched DEF in a session of its own, since the router crashes on
# a database read from the .odb with its wires turned special
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_6_meco_patch.def
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/meco_nets.txt]
set patch_nets [split [string trim [read $file]] "\n"]
close $file
puts "Routing [llength $patch_nets] nets on $::env(DRU_MECO_LAYERS)"

source [file join [file dirname [info script]] meco_shapes.tcl]

# Hold every other routed net: its wire becomes special wires of the same
# segments, vias and patch rectangles, which the router neither moves nor
# routes again. Each held net's bounding box is kept, to find the held nets
# near the new wires afterwards.
set held 0
set held_shapes 0
set held_boxes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $patch_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set items [meco_wire_items $wire]
  dict set held_boxes [$net getName] [meco_items_box $block $items]
  incr held_shapes [meco_hold_net $block $net $items]
  incr held
}
puts "Held $held nets as $held_shapes special shapes"

# Keep-outs: each box of a corner-spacing marker that sign-off's routing
# check found between a new wire and a held wire in an earlier route, on
# its own layer. The router keeps no corner spacing against special wires
# but keeps its spacing from an obstruction. The file lists one box a line,
# layer and corners in um, then the marker; '#' starts a comment.
set keepouts 0
if {[info exists ::env(DRU_MECO_KEEPOUTS)] && $::env(DRU_MECO_KEEPOUTS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set file [open $::env(DRU_MECO_KEEPOUTS)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set marker [lassign $line layer_name xl yl xh yh]
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is double -strict $xl] || ![string is double -strict $yl] \
        || ![string is double -strict $xh] || ![string is double -strict $yh]} {
      utl::error FLW 979 "Keep-out line not understood: $line"
    }
    odb::dbObstruction_create $block $layer [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
      [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
    puts "Keep-out $layer_name $xl $yl $xh $yh for marker [join $marker]"
    incr keepouts
  }
  close $file
}
puts "Keep-outs: $keepouts"

set_routing_layers -signal $::env(DRU_MECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_meco_drc.rpt -verbose 1

# The rectangles of every new wire and of every held net within 1 um of
# one, as the router saw them, for the splice to compare with its database
set patch_lines [meco_shape_lines $block $patch_nets]
set dbu [$block getDbUnitsPerMicron]
set near [meco_nets_near $block $held_boxes [lmap line $patch_lines {lrange $line 1 end}] $dbu [expr {4 * $dbu}]]
set file [open $::env(RESULTS_DIR)/meco_shapes.txt w]
foreach line [lsort [concat $patch_lines [meco_shape_lines $block $near]]] {
  puts $file $line
}
close $file
puts "Wrote the rectangles of [llength $patch_nets] new nets and [llength $near] held nets near them"

# Write each routed net's wire as the encoder's steps, for the splice
set file [open $::env(RESULTS_DIR)/meco_wires.tcl w]
set unrouted {}
foreach name $patch_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set index [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 { lappend steps [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
      11 { lappend steps [list rule [[$decoder getRule] getName]] }
      12 { break }
      default { utl::error FLW 970 "Unknown wire step $op on $name" }
    }
  }
  puts $file [list $name $steps]
}
close $file
if {[llength $unrouted] > 0} {
  utl::error FLW 971 "Nets left unrouted: [join $unrouted {, }]"
}
puts "Wrote the wires of [llength $patch_nets] nets"

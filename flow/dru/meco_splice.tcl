# Splice the patch's routed wires into the patched database

source [file join [file dirname [info script]] meco_shapes.tcl]

read_db $::env(RESULTS_DIR)/5_6_meco_patch.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(RESULTS_DIR)/meco_wires.tcl]
set wires [split [string trim [read $file]] "\n"]
close $file

# Replay each net's steps; junctions refer to the routing session's ids
set layers {}
foreach wire_line $wires {
  lassign $wire_line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "Net $name of the routed patch is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 973 "Net $name already has a wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junction {}
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
        dict incr layers $layer
      }
      junction {
        lassign $args id layer type
        $encoder newPath [dict get $junction $id] $type
      }
      point {
        lassign $args id x y
        dict set junction $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set junction $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args id via
        dict set junction $id [$encoder addTechVia [$tech findVia $via]]
        dict incr layers $via
      }
      via {
        lassign $args id via
        set block_via [$block findVia $via]
        if {$block_via eq "NULL"} {
          utl::error FLW 974 "Via $via of net $name is not in the database"
        }
        dict set junction $id [$encoder addVia $block_via]
        dict incr layers $via
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst mterm
        $encoder addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      rule {
        # the spacing rule of the routing session changes no shape
      }
      default {
        utl::error FLW 975 "Step $kind of net $name cannot be replayed"
      }
    }
  }
  $encoder end
}
puts "Spliced the wires of [llength $wires] nets"
puts "Layers and vias of the new wires:"
dict for {layer count} $layers {
  puts "  $layer: $count"
}

# The spliced database must hold the rectangles that the router saw: the
# new wires as routed and the held nets near them as held. DRU_MECO_SHAPES
# names another list of rectangles, to show that the comparison fails.
set shapes_file $::env(RESULTS_DIR)/meco_shapes.txt
if {[info exists ::env(DRU_MECO_SHAPES)] && $::env(DRU_MECO_SHAPES) ne ""} {
  set shapes_file $::env(DRU_MECO_SHAPES)
}
set file [open $shapes_file]
set routed_lines [lsort [split [string trim [read $file]] "\n"]]
close $file
set compared_nets [lsort -unique [lmap line $routed_lines {lindex $line 0}]]
set spliced_lines [lsort [meco_shape_lines $block $compared_nets]]
set only_routed {}
set only_spliced {}
foreach line $routed_lines {
  if {[lsearch -exact -sorted $spliced_lines $line] < 0} {
    lappend only_routed $line
  }
}
foreach line $spliced_lines {
  if {[lsearch -exact -sorted $routed_lines $line] < 0} {
    lappend only_spliced $line
  }
}
puts "Compared [llength $routed_lines] rectangles of [llength $compared_nets] nets with the routing session"
if {[llength $only_routed] + [llength $only_spliced] > 0} {
  foreach line [lrange $only_routed 0 19] {
    puts "  only in the routing session: $line"
  }
  foreach line [lrange $only_spliced 0 19] {
    puts "  only in the spliced database: $line"
  }
  utl::error FLW 978 "The spliced database differs from the routing session in\
    [llength $only_routed] + [llength $only_spliced] rectangles"
}

write_db $::env(RESULTS_DIR)/5_6_meco.odb

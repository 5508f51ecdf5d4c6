# Keep-outs of the patch's route from sign-off's routing list
#
# Reads sign-off's routing check of a spliced database (DRU_SIGNOFF_ROUTING:
# its routing folder, with violations.txt and the checker's tile reports)
# and the database itself (DRU_ODB), and writes each corner-spacing marker
# between a new net and a held net as a keep-out on its layer: the marker's
# own box, in um, then the marker (DRU_KEEPOUTS_OUT). The boxes of an
# earlier round (DRU_KEEPOUTS_IN) are kept. Stops on any other marker, on a
# marker between two held nets or between two new nets, and on a box over a
# pin of the patch's nets, which must stay open.

set block_file $::env(DRU_ODB)
read_db $block_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(DRU_PATCH_NETS)]
set patch_nets [split [string trim [read $file]] "\n"]
close $file

# Markers that sign-off keeps, by rule, layer, nets and centre
set file [open $::env(DRU_SIGNOFF_ROUTING)/violations.txt]
set kept {}
foreach line [split [string trim [read $file]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(.+)/(M[0-9]+|V[0-9]+): (.*) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule layer nets x y]} {
    utl::error FLW 980 "Line of the routing list not understood: $line"
  }
  if {$rule ne "Corner Spacing"} {
    utl::error FLW 981 "Marker of another rule than corner spacing: $line"
  }
  lappend kept [list $layer $x $y $nets $line]
}
close $file
puts "Corner-spacing markers in the routing list: [llength $kept]"

# Boxes of the checker's markers, from its tile reports
set boxes {}
foreach report [glob -nocomplain $::env(DRU_SIGNOFF_ROUTING)/*.rpt] {
  set file [open $report]
  set type ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      set type [string trim $type]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> xl yl xh yh layer]} {
      lappend boxes [list $type $layer $xl $yl $xh $yh]
    }
  }
  close $file
}
if {[llength $boxes] == 0} {
  utl::error FLW 982 "No marker box in the checker's reports of $::env(DRU_SIGNOFF_ROUTING)"
}

# Pins of the patch's nets, which no keep-out may cover
set pins {}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "Net $name is not in $block_file"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # each shape of the pin, placed by the cell's orientation about its box
    set cell [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 987 "Cell [$inst getName] has orientation $orient"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set xl [$geometry xMin]
        set xh [$geometry xMax]
        set yl [$geometry yMin]
        set yh [$geometry yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
        }
        lappend pins [list [$layer getName] [expr {$xl + [$cell xMin]}] [expr {$yl + [$cell yMin]}] \
          [expr {$xh + [$cell xMin]}] [expr {$yh + [$cell yMin]}] [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

set lines {}
if {[info exists ::env(DRU_KEEPOUTS_IN)] && $::env(DRU_KEEPOUTS_IN) ne "" && [file exists $::env(DRU_KEEPOUTS_IN)]} {
  set file [open $::env(DRU_KEEPOUTS_IN)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $file
  puts "Keep-outs of earlier rounds: [llength $lines]"
}

foreach marker $kept {
  lassign $marker layer x y nets line
  set names [regexp -all -inline {\S+} [string map {" and " " "} $nets]]
  set new [llength [lmap name $names {expr {[lsearch -exact $patch_nets $name] >= 0 ? $name : [continue]}}]]
  if {$new != 1 || [llength $names] != 2} {
    utl::error FLW 984 "Marker not between a new net and a held net: $line"
  }
  set found {}
  foreach box $boxes {
    lassign $box type box_layer xl yl xh yh
    if {$type eq "Corner Spacing" && $box_layer eq $layer
        && abs(($xl + $xh) / 2.0 - $x) < 0.0015 && abs(($yl + $yh) / 2.0 - $y) < 0.0015} {
      set found [list $xl $yl $xh $yh]
      break
    }
  }
  if {$found eq {}} {
    utl::error FLW 985 "No box in the checker's reports for: $line"
  }
  lassign $found xl yl xh yh
  # a marker between two corners on one line has no width or height: its
  # box then takes 1 nm on each side, so that the new wire's corner lies
  # inside it
  if {$xh - $xl < 0.0005} {
    set xl [format %.4f [expr {$xl - 0.001}]]
    set xh [format %.4f [expr {$xh + 0.001}]]
  }
  if {$yh - $yl < 0.0005} {
    set yl [format %.4f [expr {$yl - 0.001}]]
    set yh [format %.4f [expr {$yh + 0.001}]]
  }
  # the box on its layer, or an M2 box over an M1 pin, would shut the pin
  foreach pin $pins {
    lassign $pin pin_layer pxl pyl pxh pyh pin_name
    set below [expr {$layer eq "M2" && $pin_layer eq "M1"}]
    if {($pin_layer eq $layer || $below) && $xl * $dbu < $pxh && $xh * $dbu > $pxl
        && $yl * $dbu < $pyh && $yh * $dbu > $pyl} {
      utl::error FLW 986 "Keep-out for '$line' would cover pin $pin_name on $pin_layer"
    }
  }
  set keepout "$layer $xl $yl $xh $yh $line"
  if {[lsearch -exact $lines $keepout] < 0} {
    lappend lines $keepout
  }
  puts "Keep-out $keepout"
}

set file [open $::env(DRU_KEEPOUTS_OUT) w]
puts $file "# Keep-outs of the metal-only patch's route: each corner-spacing marker"
puts $file "# of sign-off's routing check between a new wire and a held wire, as its"
puts $file "# own box on its layer (um), then the marker. Generated by"
puts $file "# scripts/meco_keepouts.tcl (make meco-keepouts) from the routing lists of"
puts $file "# the trials named in the run record of the attempts after M5; do not edit."
foreach line $lines {
  puts $file $line
}
close $file
puts "Wrote [llength $lines] keep-outs to $::env(DRU_KEEPOUTS_OUT)"

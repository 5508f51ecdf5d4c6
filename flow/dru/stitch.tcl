# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops by the center of their cells, leaving out the spare
# flops, whose clock and scan input stay tied until a fix uses them
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 931 "Only $total scan flops for $chains chains"
}

# Order a group of flops in horizontal bands, snaking east and west within
# each band, from south to north or back
proc snake {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut the die into one strip a chain by flop count, west to east. Each chain
# runs north through the strip's west half and back south through its east
# half, so that it starts and ends near the scan pins on the south edge.
set band_height [expr {round(16 * 0.27 * $dbu)}]
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  lappend orders [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
    [snake [lrange $strip $half end] $band_height 0]]
}

# Place a port buffer on the core's south edge below the pin. Detailed
# placement after the clock tree legalizes it.
proc place_port_buffer {inst bterm} {
  set block [ord::get_db_block]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in[n] through its flops to scan_out[n]. SDFH has
# only QN, so every stage inverts, and each flop's SI takes the previous QN.
for {set chain 0} {$chain < $chains} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]

  # Buffer the scan input
  set input_buffer [odb::dbInst_create $block $port_buffer scan_input_$chain]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block scan_input_${chain}_buffered]
  [$input_buffer findITerm Y] connect $previous
  place_port_buffer $input_buffer $input_port

  # Chain the flops
  foreach inst [lindex $orders $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Replace the RTL's tie on the scan output with a buffer from the chain's end
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 932 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set output_buffer [odb::dbInst_create $block $port_buffer scan_output_$chain]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  place_port_buffer $output_buffer $output_port

  puts "Scan chain $chain: [llength [lindex $orders $chain]] flops"
}

# Stop on any scan input left on its own flop
set unstitched 0
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  utl::error FLW 933 "$unstitched scan flops are not stitched"
}
puts "Stitched $total scan flops into $chains chains"

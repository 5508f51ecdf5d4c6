# Break a placed database for the placement gate

read_db $::env(DRU_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move the first macro into the notch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth]}] [expr {[$die yMax] - [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] into the notch"
    break
  }
}

# Take the clock off one register that is no spare
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "Unclocked [$inst getName]"
    break
  }
}

# Remove the VSS block pins
foreach bterm [[$block findNet VSS] getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
puts "Removed the VSS pins"

write_db $::env(DRU_BROKEN_ODB)

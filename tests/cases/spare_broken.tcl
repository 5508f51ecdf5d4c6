# Break the spare cells of a placed database for the spare report

read_db $::env(DRU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove every cluster with a cell in the west third of the die
set west [expr {[[$block getDieArea] xMax] / 3}]
set doomed {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster] && [[$inst getBBox] xMin] < $west} {
    dict set doomed $cluster 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^(spare_[0-9]+)_low} [$net getName] -> cluster] && [dict exists $doomed $cluster]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster] && [dict exists $doomed $cluster]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "Removed [dict size $doomed] clusters"

# Untie an input, free a cell from dont_touch and move one into a macro's halo
set spares [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_NAND2x1_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set untied [$block findInst [lindex $spares 0]]
[[$untied findITerm A] getNet] setDoNotTouch 0
$untied setDoNotTouch 0
[$untied findITerm A] disconnect
$untied setDoNotTouch 1
puts "Untied [$untied getName]/A"
[$block findInst [lindex $spares 1]] setDoNotTouch 0
puts "Freed [lindex $spares 1]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set moved [$block findInst [lindex $spares 2]]
    $moved setLocation [expr {[$box xMax] + 2 * $dbu}] [[$moved getBBox] yMin]
    puts "Moved [$moved getName] next to [$inst getName]"
    break
  }
}

write_db $::env(DRU_BROKEN_ODB)

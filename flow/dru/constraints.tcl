# Constraints of one mode, resolved for hand-off

source $::env(DRU_ROOT)/flow/lib/libraries.tcl

# Load the routed block at both corners with its extracted wires
set mode $::env(DRU_MODE)
puts "Constraints of mode $mode on $::env(DRU_ODB)"
read_db $::env(DRU_ODB)
dru::read_libraries {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DRU_SPEF)
}

# Read the mode's constraints once the tree counts, so that the port budgets
# name the register nearest the mean clock arrival, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(DRU_ROOT)/constraints/$mode.sdc

# Write them as plain SDC, which needs none of the project's procedures
write_sdc -no_timestamp -digits 3 $::env(DRU_SDC_OUT)
puts "Wrote $::env(DRU_SDC_OUT)"

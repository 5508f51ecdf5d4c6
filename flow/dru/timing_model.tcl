# Block timing view at one corner

source $::env(DRU_ROOT)/flow/lib/libraries.tcl

# Load the routed block and one corner's cells and SRAMs. A session must never
# hold both corners, because the fast view then gets the slow corner's
# clock-to-output and hides hold misses at the top.
set corner $::env(DRU_CORNER)
puts "Timing view of $::env(DRU_ODB) at the $corner corner"
read_db $::env(DRU_ODB)
dru::read_libraries $corner

# Time the routed clock tree with extracted wires
puts "Parasitics $::env(DRU_SPEF)"
read_spef $::env(DRU_SPEF)

# Read the constraints once the tree counts, so that the port budgets refer to
# the registers' mean clock arrival. The copy has no driving cell on clk,
# because write_timing_model adds the driver's delay to every arc.
puts "Constraints $::env(DRU_SDC)"
set ::clock_tree_built 1
read_sdc $::env(DRU_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view
write_timing_model -library_name dru -cell_name dru $::env(DRU_LIB)
puts "Wrote $::env(DRU_LIB)"

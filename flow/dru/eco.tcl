# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and annotate both corners, since a single read
# leaves the fast corner's hold a few ps off
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_routed {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

extract_routed 5_4_eco_before
report_routed "before repair"

# Free the filler sites for new and larger cells
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Repair slew, setup and hold on the extracted wires. Hold repair is capped,
# because on one scan input it has added a buffer an iteration without end.
#
# Setup repair here changes cells only: Vt swaps, sizing and pin swaps. A
# net that repair creates or merges has no extracted wire in this session,
# so repair times it with no wire at all, and the wire appears only when
# every net is routed again below. In run R15 a cloned BUFx4 was legalized
# 41 um from the register that drives it; its unseen input wire put 10 fF on
# the register's SDFHx1 output and cost 49 ps on every lane product behind
# it, which the swap stage could not win back.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
source $::env(DRU_ROOT)/flow/lib/hold.tcl
dru::repair_hold repair_timing -hold_margin 5 -max_iterations 800 -verbose
dru::report_hold_buffers "after the ECO's hold repair"

# Legalize the new cells next to the unchanged ones
detailed_placement
check_placement -verbose
global_route -end_incremental

# Remove every signal wire and route again from the kept guides. Routing
# only the changed nets on this database left hundreds of thousands of
# violations in the router's first pass.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 951 "The ECO left unrouted nets"
}

# Fill the rows again and join the new cells to the supply
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database ahead of any extraction in this session, which drops the
# router's patches
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Extract the new wires from the saved database in a session of its own, for
# the report below and for the swap stage that follows
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set extract_script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/5_4_eco.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $extract_script >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_routed "after routing"
report_design_area

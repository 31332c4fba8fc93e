# extraction of the routed top for the clock slew round
# In a session of its own, since extraction changes the wires in memory;
# top_clock_slew.tcl reads the parasitics that this writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_last.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_clock_before.spef

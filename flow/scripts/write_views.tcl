# timing view at one corner, and the abstract, of a placed or routed block
# One corner a session: with several loaded, every view gets the slow
# clock-to-output and hides hold at the level above.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
load_design $stage.odb $stage.sdc

if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
set ::env(TIMING_VIEW) 1
source $::env(PROJECT_SDC)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

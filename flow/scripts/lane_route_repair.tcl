# repair on the global route
# The stage's own repair legalises every cell again after it and reroutes
# whatever moved, clock nets among them, around the nets already routed.
# Those detours left 1,100 ps of slew, -190 ps of setup and -270 ps of hold
# on wires that had passed before the repair. Here the cells that repair
# leaves alone are held while the new and resized ones are placed, so only
# their nets are routed again.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_lane_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# hold repair after the clock slew round
# Reads top_clock_slew.tcl's 5_route.odb with its parasitics and writes it
# again. A copy's new load reroutes the leaf buffer's input net, and with it
# the clock of that net's other leaves, which only the extracted wires show:
# after the slew round of run clean-6 the scan input of
# u_lanes.g_lane[3].ro_held[49] kept 6.7 ps of hold at FF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
load_eco 5_route.odb 5_6_clock.spef
report_eco

set margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
if {[sta::worst_slack_cmd min] >= $margin} {
  puts "eco: hold keeps its margin; 5_route.odb stands"
  exit
}

remove_fillers
set cells [cell_states]
set pins [net_pin_lists]
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
advance_lane_launches 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
advance_lane_launches 0

set changed_cells [place_changed_cells $cells]
set moved [moved_cells $cells]
set reroute [concat [touched_nets $pins $moved] [route_stop_nets]]
set torn [remove_wires $reroute]
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, [llength $reroute] nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental

if {[llength $reroute] > 0} {
  route_eco 5_6_clock_hold_drc.rpt 964 "after the clock hold round"
}
write_and_extract 5_route 5_6_clock_hold.spef
report_eco

# setup repair after the last slew round on the routed top
# Reads eco_last.tcl's 5_route.odb with its parasitics and writes it again.
# The slew round's own setup repair times the nets that it has just split
# without wires, so it saw no miss where the routed wires then left
# u_queue.u_fifo.entry[154] at -2.4 ps behind the new buffer on net7986
# (run clean-4). Here the paths are timed on the extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
load_eco 5_route.odb 5_5_eco_last.spef
report_eco

set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
if {[sta::worst_slack_cmd max] >= $margin} {
  puts "eco: setup keeps its margin; 5_route.odb stands"
  exit
}

remove_fillers
set cells [cell_states]
set pins [net_pin_lists]
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

set changed_cells [place_changed_cells $cells]
set moved [moved_cells $cells]
set reroute [concat [touched_nets $pins $moved] [route_stop_nets]]
set torn [remove_wires $reroute]
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, [llength $reroute] nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental

if {[llength $reroute] > 0} {
  route_eco 5_5_eco_setup_drc.rpt 960 "after the setup round"
}
write_and_extract 5_route 5_5_eco_setup.spef
report_eco

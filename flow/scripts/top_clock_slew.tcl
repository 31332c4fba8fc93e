# clock pin slew repair on the routed top
# Reads the last rounds' database (5_5_last.odb) and writes 5_route.odb. The tree
# stage can hang a register on a leaf net far from that net's other loads:
# in run clean-6 u_lanes.g_lane[3].ro_held[42] stood 60 um from its leaf
# buffer and the net's seven other sinks, and the routed branch reached it
# with 68.9 ps of slew at SS against the 60 ps limit. As in the lane's clock
# round, the far pins of such a net go to a copy of its leaf buffer on the
# leaf buffer's own input net.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
source $::env(FLOW_SCRIPTS)/clock_branches.tcl
load_eco 5_5_last.odb 5_6_clock_before.spef
report_eco

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# register clock pins over the round's limit at SS, 10 ps inside the 60 ps
# of the specification, since sign-off's extraction reads a few ps more
proc slow_clock_pins {limit} {
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts [format "eco: %s at %.1f ps" [get_full_name $pin] $slew]
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  return $slow
}
set clock_slew_limit 50.0
set slow [slow_clock_pins $clock_slew_limit]
if {[dict size $slow] == 0} {
  puts "eco: no register clock pin over $clock_slew_limit ps; 5_route.odb is the last rounds'"
  file copy -force $::env(RESULTS_DIR)/5_5_last.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_6_clock_before.spef $::env(RESULTS_DIR)/5_6_clock.spef
  exit
}

remove_fillers
set cells [cell_states]
set pins [net_pin_lists]
global_route -start_incremental

# copies of leaf buffers
# The pins past half the distance of the farthest slow pin go to the copy,
# which stands midway between the input net's driver and those pins; the
# nearer pins recover once the long branch is gone.
set copies {}
dict for {name iterms} $slow {
  set net [$block findNet $name]
  set driver [[branch_driver $net] getInst]
  set source [center [branch_driver $net]]
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set farthest [expr {max($farthest, [distance [center $iterm] $source])}]
    }
  }
  set far [lmap iterm $iterms {expr {[distance [center $iterm] $source] > $farthest / 2 ? $iterm : [continue]}}]
  set input_net [[$driver findITerm A] getNet]
  set index [llength $copies]
  set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_slew_buffer_$index]
  set copy_net [odb::dbNet_create $block eco_clock_slew_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach iterm $far {
    lassign [center $iterm] load_x load_y
    set x [expr {$x + $load_x / [llength $far]}]
    set y [expr {$y + $load_y / [llength $far]}]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [center [branch_driver $input_net]] source_x source_y
  $copy setLocation [expr {int(($x + $source_x) / 2)}] [expr {int(($y + $source_y) / 2)}]
  $copy setPlacementStatus PLACED
  puts "eco: [$copy getName] copies [$driver getName] on [$input_net getName] and takes [llength $far] loads of $name"
  lappend copies $copy
}
global_connect

set changed_cells [place_changed_cells $cells]
foreach copy $copies {
  lassign [$copy getLocation] x y
  puts [format "eco: %s at %.2f %.2f um" [$copy getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set moved [moved_cells $cells]
set reroute [concat [touched_nets $pins $moved] [route_stop_nets]]
set torn [remove_wires $reroute]
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, [llength $reroute] nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental
route_eco 5_6_clock_drc.rpt 962 "after the clock slew round"
write_and_extract 5_route 5_6_clock.spef
report_eco

set left [slow_clock_pins $clock_slew_limit]
if {[dict size $left] > 0} {
  utl::error FLW 963 "eco: [dict size $left] clock nets keep a register clock pin over $clock_slew_limit ps after the clock slew round"
}

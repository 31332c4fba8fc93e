# last slew repair on the routed top
# Reads the second round's database (5_4_eco_finish.odb, the eco stage's
# 5_route.odb) with its parasitics and writes 5_route.odb again. In run
# clean-4 the second round's own routing left one inverter output at
# 337.6 ps and two loads of a BUFx24 net at 323 ps against the 320 ps limit
# in sign-off, since that round checks the nets before it routes them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
load_eco 5_4_eco_finish.odb 5_4_eco_finish.spef
report_eco

remove_fillers
set cells [cell_states]
set pins [net_pin_lists]
set_dont_use $::env(DONT_USE_CELLS)

# slow nets
# Sign-off's extraction read these pins up to 3 ps slower than the flow's,
# so every net with a pin within 5% of the limit is repaired.
set slew_limit [expr {0.95 * [sta::max_slew_check_limit]}]
set failing {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] in {input output} && [get_property $pin slew_max] > $slew_limit} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set failing [get_full_name $net] 1
      puts [format "eco: %s at %.1f ps on %s" [get_full_name $pin] [get_property $pin slew_max] [get_full_name $net]]
    }
  }
}
# With no such net the second round's database and extraction stand, and the
# setup round after this one reads them under this round's names (run
# clean-5 stopped here when only the database was copied).
if {[dict size $failing] == 0} {
  puts "eco: no net within 5% of the slew limit; 5_route.odb is the second round's"
  file copy -force $::env(RESULTS_DIR)/5_4_eco_finish.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco_finish.spef $::env(RESULTS_DIR)/5_5_eco_last.spef
  exit
}
set held_nets {}
foreach net [get_nets *] {
  if {![dict exists $failing [get_full_name $net]]} {
    lappend held_nets $net
  }
}
set_dont_touch $held_nets
puts "eco: [dict size $failing] slow nets are repaired, [llength $held_nets] held"

global_route -start_incremental
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# wide nets split by place
# repair_design gave the 79 loads of net7986 one BUFx16f at 20% and at 50%
# margin alike, and its routed wire read 336 ps at them (run clean-4). A slow
# net with more than 16 loads has them halved by place, along the longer
# side, until no group holds more, and each group gets a buffer at its
# centre on the original driver.
proc load_groups {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  if {[llength $points] <= 16} {
    return [list [lmap point $points {lindex $point 0}]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [load_groups [lrange $points 0 [expr {$half - 1}]]] [load_groups [lrange $points $half end]]]
}
set split 0
foreach name [dict keys $failing] {
  set net [get_nets $name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 16} {
    continue
  }
  set points [lmap pin $loads {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list $pin [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }]
  foreach group [load_groups $points] {
    set xs [lmap pin $group {lindex [lsearch -inline -index 0 $points $pin] 1}]
    set ys [lmap pin $group {lindex [lsearch -inline -index 0 $points $pin] 2}]
    set buffer_name eco_split_$split
    insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $group \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr split
  }
  puts "eco: $name split into [llength [load_groups $points]] groups of its [llength $loads] loads"
}

# the rest, and the new nets, built to half the limits
repair_design -slew_margin 50 -cap_margin 50 -verbose
unset_dont_touch $held_nets

# A buffer that takes a slow net's loads can cost its worst path the setup
# that it had: the store queue's 79-load net7986 left a fifo entry at
# -2.4 ps in the first run of this round (run clean-4).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

set changed_cells [place_changed_cells $cells]
set moved [moved_cells $cells]
set reroute [concat [touched_nets $pins $moved] [route_stop_nets]]
set torn [remove_wires $reroute]
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, [llength $reroute] nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental

if {[llength $reroute] > 0} {
  route_eco 5_5_eco_last_drc.rpt 959 "after the last round"
}
write_and_extract 5_route 5_5_eco_last.spef
report_eco

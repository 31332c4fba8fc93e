# timing repair on the routed database, with extracted parasitics
# Reads the clock repair's 5_4_eco_clock.odb (5_2_route.odb when the repair
# is off) and writes 5_4_eco_repair.odb, which the second round
# (eco_finish.tcl) reads. Only the repaired nets are routed again.
# Routing every wire again moved the detours past the banks and undid the
# repair, and legalising around new cells without holding the others moved
# hundreds of routed cells, so the cells that repair leaves alone are locked
# while the new and resized ones are placed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
set source [expr {$::env(ECO_REPAIR) ? "5_4_eco_clock" : "5_2_route"}]
set parasitics [expr {$::env(ECO_REPAIR) ? "5_4_eco_clock" : "5_4_eco_before"}]
set output 5_4_eco_repair
# The top has no clock step: it repairs the routed database that
# eco_extract.tcl extracted and writes the final stage's input itself.
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set source $::env(ECO_SOURCE)
  set parasitics 5_4_eco_before
  set output $::env(ECO_OUTPUT)
}

# Extraction changes the wires in memory (it drops the router's patches),
# and a detailed route over those wires reported 1,281,944 violations in its
# first pass and crashed (run lane-route-3). So the routed lane is extracted
# in a session of its own (eco_extract.tcl, and eco_clock.tcl after its
# database is written), and this one only reads it.
load_eco $source.odb $parasitics.spef
report_eco

# ECO_REPAIR 0 reports the routed lane and changes nothing (see eco.mk)
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair is off; the route stage's 5_route.odb stands"
  exit
}

# cells and net pins before repair
set cells [cell_states]
set pins [net_pin_lists]

set_dont_use $::env(DONT_USE_CELLS)

# routed nets within their limits are held
# ECO_SLEW_MARGIN sets how far under the limits repair_design builds the
# nets that it splits. As the choice of nets too, it split 64 routed nets
# that met their limits in run clean-2, and the round's global route, which
# treats the routed wires as blockages, took those below the banks north
# around them: net5546 ran 475 um for 86 um between its pins and left a
# clock gate's enable at -383 ps. Only the nets that break a limit on the
# extracted wires are split, so the others keep their wires.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
set checks [sta::redirect_string_end]
set failing {}
foreach line [split $checks \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - name]} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
    }
    if {$object eq ""} {
      utl::error FLW 951 "eco: no pin or port named $name in the limit report"
    }
    foreach net [get_nets -quiet -of_objects $object] {
      dict set failing [get_full_name $net] 1
    }
  } elseif {$line ne "" && ![regexp {^(max slew|max capacitance|max fanout|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
    utl::error FLW 952 "eco: unparsed line in the limit report: $line"
  }
}
set held_nets {}
foreach net [get_nets *] {
  if {![dict exists $failing [get_full_name $net]]} {
    lappend held_nets $net
  }
}
set_dont_touch $held_nets
puts "eco: [dict size $failing] nets over a limit are repaired, [llength $held_nets] held"

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
unset_dont_touch $held_nets
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
advance_lane_launches 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
advance_lane_launches 0

# new and resized cells are placed among the locked rest
set changed_cells [place_changed_cells $cells]

# wires of the nets whose pins changed or moved, and of the nets around each
# pin at which an earlier attempt stopped the router
# The router's own callbacks may have removed some of them already.
set moved [moved_cells $cells]
set reroute [touched_nets $pins $moved]
set rerouted [llength $reroute]
set torn [remove_wires $reroute]
set named [remove_wires [route_stop_nets]]
incr rerouted $named
incr torn $named
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, $rerouted nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# The router keeps its design between calls in one session. After it
# stopped on a pin without an access point (DRT-1231) in lane-eco-3, a
# second call started from the first one's half-done pass and its 266
# markers, which it then counted in every pass without reaching them. So a
# round that stops there runs again in a new session (eco_attempts.sh).
if {$rerouted > 0} {
  route_eco 5_4_eco_drc.rpt 922 "after repair"
}

write_and_extract $output 5_4_eco_after.spef
report_eco

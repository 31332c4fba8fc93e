# timing repair on the routed database, with extracted parasitics
# Reads the clock repair's 5_4_eco_clock.odb (5_2_route.odb when the repair
# is off) and writes 5_4_eco_repair.odb, which the second round
# (eco_finish.tcl) reads. Only the repaired nets are routed again.
# Routing every wire again moved the detours past the banks and undid the
# repair, and legalising around new cells without holding the others moved
# hundreds of routed cells, so the cells that repair leaves alone are locked
# while the new and resized ones are placed.
source $::env(SCRIPTS_DIR)/load.tcl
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
load_design $source.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_eco {} {
  report_tns
  report_wns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# Extraction changes the wires in memory (it drops the router's patches),
# and a detailed route over those wires reported 1,281,944 violations in its
# first pass and crashed (run lane-route-3). So the routed lane is extracted
# in a session of its own (eco_extract.tcl, and eco_clock.tcl after its
# database is written), and this one only reads it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$parasitics.spef
}
report_eco

# ECO_REPAIR 0 reports the routed lane and changes nothing (see eco.mk)
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair is off; the route stage's 5_route.odb stands"
  exit
}

# cells and net pins before repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# new and resized cells are placed among the locked rest
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
# The router's own callbacks may have removed some of them already.
set rerouted 0
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {!$changed} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
foreach name [env_var_or_empty ECO_REROUTE_NETS] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    incr torn
  }
}
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, $rerouted nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# The router keeps its design between calls in one session. After it
# stopped on a pin without an access point (DRT-1231) in lane-eco-3, a
# second call started from the first one's half-done pass and its 266
# markers, which it then counted in every pass without reaching them. So a
# net that stops the router is listed in ECO_REROUTE_NETS, whose wires are
# removed before the one call, and the stage runs again.
if {$rerouted > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  # As at the route stage, a lane with router violations left is written,
  # and sign-off's routing check judges it.
  if {[drt::detailed_route_num_drvs] > 0} {
    utl::warn FLW 922 "eco: [drt::detailed_route_num_drvs] router violations remain after repair"
  }
}

# Extraction drops the router's patches from the database in memory, so the
# repaired lane is written before it is extracted again.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc

# figures after repair, on wires extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_eco

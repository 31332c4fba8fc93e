# timing repair on the routed database, with extracted parasitics
# Reads 5_2_route.odb and writes 5_route.odb, which the final report reads
# in place of the stock fill stage's copy. Only the repaired nets are routed
# again. Routing every wire again moved the detours past the banks and undid
# the repair, and legalising around new cells without holding the others
# moved hundreds of routed cells, so the cells that repair leaves alone are
# locked while the new and resized ones are placed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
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
# in a session of its own (eco_extract.tcl), and this one only reads it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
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
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, $rerouted nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# The router can stop on a pin of an untouched net that a new neighbour
# left without an access point (DRT-1231, on a scan enable pin in its first
# pass). That net's wires are removed too, and the route starts again.
proc route_eco {route_args} {
  global block
  for {set try 1} {$try <= $::env(ECO_ROUTE_TRIES)} {incr try} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "eco: detailed routing failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on $pin, which has no access point"
    }
    set net [$iterm getNet]
    puts "eco: try $try stopped at $pin; wires of [$net getName] removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "eco: detailed routing still stopped after $::env(ECO_ROUTE_TRIES) tries"
}

# Rerouted long nets can break the antenna rules again.
if {[dict size $moved] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  route_eco $route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_eco $route_args
    incr rounds
  }
}

# Extraction drops the router's patches from the database in memory, so a
# lane that needed no repair keeps the route stage's own 5_route.odb, and a
# repaired one is written before it is extracted again.
if {[dict size $moved] == 0} {
  exit
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# figures after repair, on wires extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_eco

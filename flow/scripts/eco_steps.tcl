# steps shared by the repair rounds on the routed database

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
}

# The routed database, with the project's SDC sourced again on this tree.
# The SDC that an earlier stage wrote names the register that was nearest
# the mean clock arrival then, and the port budgets count from it. After the
# lane's clock repair that register (u_result.g_side[4].side_q[37]) was 9.4
# ps (SS) and 9.2 ps (FF) later than the mean in run lane-clock-6, so the
# repair read every input's hold about 9 ps better than sign-off, which
# counts from the mean of the routed tree, and the lane missed hold by 2.1
# ps at FF. Sourced here, after the parasitics, the SDC picks the register
# nearest this tree's mean; the parasitics are read again after it, since a
# load that the SDC sets is timed wrongly until they are.
proc load_eco {odb spef} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  read_parasitics $spef
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

proc report_eco {} {
  report_tns
  report_wns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# lane launches timed early for hold repair
# Hold is repaired with every lane's launches advanced by
# ECO_LAUNCH_ADVANCE_SLOW and _FAST (eco.mk), to cover an early tap and the
# lane view's late reading of its launches. The advance is an early delay
# taken off the wire into the lane's clock pin, so setup, the lanes' input
# checks and the written SDC are untouched. A scale of 0 puts it back.
set tap_wires {}
proc advance_lane_launches {scale} {
  global tap_wires
  set advances {}
  foreach corner $::env(CORNERS) {
    set name ECO_LAUNCH_ADVANCE_[string toupper $corner]
    if {[env_var_exists_and_non_empty $name]} {
      dict set advances $corner $::env($name)
    }
  }
  if {[dict size $advances] == 0} {
    return
  }
  if {[dict size $advances] != [llength $::env(CORNERS)]} {
    utl::error FLW 953 "eco: a launch advance is given for [dict keys $advances] only"
  }

  # wire delays and derate, before any is assigned
  if {[dict size $tap_wires] == 0} {
    foreach pin [get_pins u_lane*/clk] {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set edge [get_timing_edges -from $driver -to $pin]
      set delays {}
      foreach corner $::env(CORNERS) {
        foreach arc [$edge timing_arcs] {
          lappend delays $corner [$arc to_edge_name] [sta::time_sta_ui [$edge arc_delay $arc [sta::find_scene $corner] min]]
        }
      }
      set before [get_property $pin arrival_min_rise]
      foreach {corner rf delay} $delays {
        set_assigned_delay -net -min -$rf -scene $corner -from $driver -to $pin [expr {$delay + 1.0}]
      }
      set derate [expr {[get_property $pin arrival_min_rise] - $before}]
      dict set tap_wires [get_full_name $pin] [list $driver $delays $derate]
    }
    if {[dict size $tap_wires] != 4} {
      utl::error FLW 954 "eco: [dict size $tap_wires] lane clock pins found, not 4"
    }
  }

  dict for {name wire} $tap_wires {
    lassign $wire driver delays derate
    set pin [get_pins $name]
    foreach {corner rf delay} $delays {
      set advance [dict get $advances $corner]
      set_assigned_delay -net -min -$rf -scene $corner -from $driver -to $pin [expr {$delay - $scale * $advance / $derate}]
    }
    puts [format "eco: %s early arrival %.1f ps (wire derate %.3f)" $name [get_property $pin arrival_min_rise] $derate]
  }
}

# cells and net pins before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_states {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc net_pin_lists {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# legalising new and resized cells
proc place_changed_cells {cells} {
  set locked {}
  set changed {}
  set changed_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed_cells
      lappend changed $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  pad_new_cells $changed
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed_cells
}

# new and resized cells keep one site from their neighbours
# This was meant against the router stops at scan flops' SE pins (DRT-1231),
# but the stop of trial top-band-2 had no changed cell near it: it came from
# an old wire that ends on the pin's M2 bar at a boundary of the router's
# work areas (run record top-band-2).
proc pad_new_cells {insts} {
  if {[llength $insts] > 0} {
    set_placement_padding -instances [lmap inst $insts {get_cells [$inst getName]}] -left 1 -right 1
  }
}

# nets to route again
proc moved_cells {cells} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved $name 1
    }
  }
  return $moved
}

proc touched_nets {pins moved} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend names $name
    }
  }
  return $names
}

# wires of the named nets
proc remove_wires {names} {
  set block [ord::get_db_block]
  set torn 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  return $torn
}

# the signal nets of an instance and of the instances within 2 um of it
# The instance is named by one of its pins, prefix/pin, where prefix is the
# start of its name without escapes: a register's name ends in $_DFF_P_,
# which make and the shell would expand.
proc pin_neighbour_nets {names} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach name $names {
    set prefix [file dirname $name]
    set matches [lmap inst [$block getInsts] {
      expr {[string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
    }]
    if {[llength $matches] != 1} {
      utl::error FLW 956 "eco: [llength $matches] instances named $prefix..., not one"
    }
    set box [[lindex $matches 0] getBBox]
    set found [$block getInsts]
    foreach other $found {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
          [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# the nets around each pin at which an earlier attempt of this round stopped
# the router (ECO_ROUTE_STOPS, written by eco_attempts.sh)
proc route_stop_nets {} {
  if {![info exists ::env(ECO_ROUTE_STOPS)] || ![file exists $::env(ECO_ROUTE_STOPS)]} {
    return {}
  }
  set file [open $::env(ECO_ROUTE_STOPS)]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  puts "eco: router stops of earlier attempts: $pins"
  return [pin_neighbour_nets $pins]
}

# detailed route with antenna repair
proc route_eco {drc_report message_id when} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/$drc_report -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }

  # As at the route stage, a database with router violations left is
  # written, and sign-off's routing check judges it.
  if {[drt::detailed_route_num_drvs] > 0} {
    utl::warn FLW $message_id "eco: [drt::detailed_route_num_drvs] router violations remain $when"
  }
}

# Extraction drops the router's patches from the database in memory, so the
# repaired database is written before it is extracted again.
proc write_and_extract {stage spef} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$stage.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$stage.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
  read_parasitics $spef
}

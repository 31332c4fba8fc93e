# second repair round on the routed lane
# Reads the first round's 5_4_eco_repair.odb with its after-route
# parasitics and writes 5_route.odb, which the final report reads. The
# clock nets are left as they are, so the lane's clock latency and its port
# registers' clocks stay those of the first round.
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair is off; the route stage's 5_route.odb stands"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
load_eco 5_4_eco_repair.odb 5_4_eco_after.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc report_round {title} {
  report_eco
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, cell area %.1f um2" $title \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [cell_area]]
}
report_round "before"

# cells and net pins before the edits
remove_fillers
set cells [cell_states]
set pins [net_pin_lists]

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# repeaters on slow wires
# The first round's slew misses are nets from the logic east of the banks to
# the xo multiplexers at the west end, both in the strip between the banks
# and the pin edge. The banks block M2 to M4 and that strip is full, so the
# router takes these nets north around the banks, on 160 to 200 um of wire
# for 45 um of distance. The wire's own RC sets the slew there, so a
# stronger driver or a buffer at the loads can't mend it: repeaters go at
# even steps along the routed wire, at most ECO_REPEATER_SPACING apart.
proc wire_graph {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set ends {}
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend pieces [list $previous $point]
        dict set ends $previous 1
        dict set ends $point 1
      }
      set previous $point
    }
  }

  # The router stores its wires as two-point pieces, and a branch often
  # starts in the middle of another piece. Each piece is split at every end
  # point that lies on it, or the branch would stay cut off from the driver.
  set graph {}
  foreach piece $pieces {
    lassign $piece start end
    lassign $start x0 y0
    lassign $end x1 y1
    set stops {}
    foreach point [dict keys $ends] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x1 - $x0) * ($y - $y0) == ($y1 - $y0) * ($x - $x0)} {
        lappend stops [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
      }
    }
    set stops [lsort -integer -index 0 $stops]
    for {set i 1} {$i < [llength $stops]} {incr i} {
      lassign [lindex $stops [expr {$i - 1}]] d0 previous
      lassign [lindex $stops $i] d1 point
      dict lappend graph $point [list $previous [expr {$d1 - $d0}]]
      dict lappend graph $previous [list $point [expr {$d1 - $d0}]]
    }
  }
  return $graph
}

proc nearest_point {graph x y} {
  set best ""
  set best_distance 0
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# points along the wire from the driver to its farthest load, and where
# each load's branch leaves that path
proc wire_path {net} {
  set graph [wire_graph [$net getWire]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [nearest_point $graph {*}[iterm_center $iterm]]
    } else {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [nearest_point $graph {*}[iterm_center $iterm]]]
    }
  }
  set distance [dict create $driver 0]
  set before [dict create $driver ""]
  set queue [list $driver]
  while {$queue ne ""} {
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach edge [dict get $graph $point] {
      lassign $edge next length
      set total [expr {[dict get $distance $point] + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set before $next $point
        lappend queue $next
      }
    }
  }
  set farthest $driver
  foreach load $loads {
    set load [lindex $load 1]
    if {[dict exists $distance $load] && [dict get $distance $load] > [dict get $distance $farthest]} {
      set farthest $load
    }
  }
  set path {}
  set on_path {}
  for {set point $farthest} {$point ne ""} {set point [dict get $before $point]} {
    set path [linsert $path 0 [list {*}$point [dict get $distance $point]]]
    dict set on_path $point [dict get $distance $point]
  }
  set branches {}
  foreach load $loads {
    lassign $load pin point
    set branch 0
    if {[dict exists $distance $point]} {
      while {![dict exists $on_path $point]} {
        set point [dict get $before $point]
      }
      set branch [dict get $on_path $point]
    }
    lappend branches [list $pin $branch]
  }
  return [list $path $branches]
}

proc point_at {path target} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0 d0
    lassign [lindex $path $i] x1 y1 d1
    if {$d1 >= $target} {
      set fraction [expr {$d1 > $d0 ? double($target - $d0) / ($d1 - $d0) : 0.0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
  }
  return [lrange [lindex $path end] 0 1]
}

# Routing the round's own changes slows nets that it doesn't touch: in run
# lane-clock-2 a net that read under the limit after the edits read 324 ps
# against 320 once routed. Wires within ECO_FINISH_SLEW_MARGIN percent of the
# limit therefore get repeaters too.
set slew_limit [expr {[sta::max_slew_check_limit] * (1.0 - $::env(ECO_FINISH_SLEW_MARGIN) / 100.0)}]
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] in {input output} && [get_property $pin slew_max] > $slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set slow_nets [$net getName] [list $net $pin]
    }
  }
}
# A slow wire shorter than a repeater step gets no repeater. In run
# top-clock-2 two such wires, INVx1 cells driving a lane's wi input over
# 60 to 80 um, read 330.4 and 320.1 ps at their drivers' outputs, which
# this round read only at input pins. Their drivers are upsized instead:
# the smallest cell of the same function and threshold voltage, not barred
# by DONT_USE_CELLS and not a clock cell, that brings the driver's output
# and the loads under the margin, or the largest there is.
proc vt_flavour {name} {
  return [regsub {^.*_ASAP7_75t_} $name ""]
}
proc usable_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc net_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set upsized {}
proc upsize_driver {slow_pin} {
  global slew_limit upsized
  set sta_net [get_nets -of_objects $slow_pin]
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: [get_full_name $sta_net] has no single driving cell to upsize"
    return
  }
  set cell [get_cells -of_objects $driver]
  set current [get_property $cell ref_name]
  set before [net_slew $sta_net]
  set choices {}
  set lib_cell [lindex [get_lib_cells */$current] 0]
  sta::make_equiv_cells [$lib_cell liberty_library]
  foreach equiv [sta::find_equiv_cells $lib_cell] {
    set name [get_name $equiv]
    # the clock tree's own cells (CK*) are left to it
    if {[vt_flavour $name] eq [vt_flavour $current] && [usable_cell $name] && ![string match CK* $name]} {
      dict set choices $name [get_property $equiv area]
    }
  }
  # a lane's output or a cell without equivalents is left to sign-off
  if {![dict exists $choices $current]} {
    puts "eco: [get_full_name $cell] ($current) on [get_full_name $sta_net] has no larger equivalent"
    return
  }
  set area [dict get $choices $current]
  set choices [lsort -real -index 1 [lmap {name size} $choices {
    expr {$size > $area ? [list $name $size] : [continue]}
  }]]
  foreach choice $choices {
    replace_cell $cell [lindex [get_lib_cells */[lindex $choice 0]] 0]
    if {[net_slew $sta_net] <= $slew_limit} {
      break
    }
  }
  lappend upsized [get_full_name $cell]
  puts [format "eco: %s on %s upsized from %s to %s, slowest pin %.1f ps before and %.1f ps after" \
    [get_full_name $cell] [get_full_name $sta_net] $current [get_property $cell ref_name] $before [net_slew $sta_net]]
}

set repeaters {}
dict for {name record} $slow_nets {
  lassign $record net slow_pin
  lassign [wire_path $net] path branches
  # The database's pin names hold escaped brackets, which get_pins reads as
  # a pattern (a load named g_bank\[0\]...$_DFF_P_/D matched no pin), so
  # the loads are found among the timing graph's pins of the net.
  set sta_pins {}
  foreach sta_pin [get_pins -of_objects [get_nets -of_objects $slow_pin]] {
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm ne "NULL"} {
      dict set sta_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $sta_pin
    }
  }
  set length [expr {double([lindex $path end 2]) / $dbu}]
  set steps [expr {int(ceil($length / $::env(ECO_REPEATER_SPACING)))}]
  set placed 0
  for {set step 1} {$step < $steps} {incr step} {
    set target [expr {[lindex $path end 2] * $step / $steps}]
    lassign [point_at $path $target] x y

    # Only the loads whose branch leaves the path at or past the repeater
    # move behind it. The loads nearer the driver stay on the driver.
    set far_pins {}
    foreach branch $branches {
      if {[lindex $branch 1] >= $target} {
        lappend far_pins [dict get $sta_pins [lindex $branch 0]]
      }
    }
    # no load leaves the wire past this step, so the step needs no repeater
    if {[llength $far_pins] == 0} {
      continue
    }
    set repeater eco_repeater_[llength $repeaters]
    set repeater [get_full_name [insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $far_pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $repeater -net_name ${repeater}_net]]
    lappend repeaters $repeater
    incr placed
    puts [format "eco: %s on %s at %.1f %.1f um, step %d of %d along %.1f um of wire, %d of %d loads behind it" \
      $repeater $name [expr {$x / $dbu}] [expr {$y / $dbu}] $step $steps $length [llength $far_pins] [llength $branches]]
  }
  if {$placed == 0} {
    upsize_driver $slow_pin
  }
}

# hold buffers with hold to spare
# Hold buffers go first where the most hold is left without them, until
# ECO_RECOVER_AREA is taken back. Each must leave ECO_HOLD_MARGIN at the
# fast corner and ECO_SETUP_MARGIN at the slow one. A merged net has no
# parasitics in this session, which makes its hold read early, so the
# estimate errs on the safe side.
proc master_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The buffer's loads move to its input net by odb. The resizer's
# remove_buffers would merge the two nets' global routes, which fails on
# these routed nets (GRT-0703). The emptied nets are destroyed only after
# the global route, which crashed on them before.
set empty_nets {}
proc remove_buffer {inst} {
  global empty_nets
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  lappend empty_nets $output_net
}

advance_lane_launches 1
set candidates {}
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set db_inst [$block findInst $name]
  if {[string match BUF* [get_property $inst ref_name]]
      && [llength [[[$db_inst findITerm Y] getNet] getBTerms]] == 0} {
    lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set recovered 0.0
set removed 0
foreach candidate $candidates {
  if {$recovered >= $::env(ECO_RECOVER_AREA)} {
    break
  }
  set name [lindex $candidate 0]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                       [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  if {[get_property $output slack_min] - $delay >= $::env(ECO_HOLD_MARGIN)
      && [get_property $output slack_max] >= $::env(ECO_SETUP_MARGIN)} {
    set inst [$block findInst $name]
    set recovered [expr {$recovered + [master_area $inst]}]
    remove_buffer $inst
    incr removed
  }
}
puts [format "eco: %d hold buffers removed, %.1f um2" $removed $recovered]

# The first round timed the nets that it made without wires, and at the
# top a weak repeater that it put on the reset net cost 57 ps of setup once
# routed (run top-route-6), so setup is repaired again on the routed wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# The few endpoints still short of the margin get hold buffers.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
advance_lane_launches 0
report_round "edits, before routing"

# new cells are placed among the locked rest
set changed_cells [place_changed_cells $cells]
foreach name $repeaters {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco: %s placed at %.2f %.2f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# wires to route again
# These are the nets whose pins changed or moved, the nets of the first
# round's router markers (its 5_4_eco_drc.rpt), and the nets around a pin at
# which an earlier attempt stopped the router (DRT-1231).
set moved [moved_cells $cells]
set reroute {}
foreach name [touched_nets $pins $moved] {
  set net [$block findNet $name]
  if {[$net getITerms] ne "" || [$net getBTerms] ne ""} {
    dict set reroute $name 1
  }
}
set markers [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  dict set reroute $name 1
}
close $markers
foreach name [route_stop_nets] {
  dict set reroute $name 1
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    dict unset reroute $name
  }
}
set torn [remove_wires [dict keys $reroute]]
puts "eco: $changed_cells new or resized cells, [dict size $moved] cells moved, [dict size $reroute] nets to route again, $torn of them with wires removed here"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_finish_congestion.rpt
foreach net $empty_nets {
  odb::dbNet_destroy $net
}

# one call of the router in this session, as in the first round
route_eco 5_4_eco_finish_drc.rpt 923 "after the second round"

write_and_extract 5_route 5_4_eco_finish.spef
report_round "after"

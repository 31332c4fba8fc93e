source $::env(FLOW_SCRIPTS)/clock_branches.tcl

# band tree procedures of the tree stage and the clock report

# late clock arrival at a pin, at the slow corner
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the fast corner's arrival in a session with both corners and no derates,
# where the early arrival is the fast corner's only path to a clock pin
proc fast_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# lane clock latencies
# The lane's timing view gives the minimum and maximum clock tree paths from
# its clock pin. The mean arrival at its registers, which the band is
# balanced against, comes from the figures that the lane's views stage
# writes beside each view (write_views.tcl), without the derates.
proc lane_view_latency {corner} {
  set view [open $::env(LANE_VIEWS)/vpu_lane_$corner.lib]
  set text [read $view]
  close $view
  regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_min
  regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_max
  return [list $lane_min $lane_max]
}

proc lane_register_latency {corner} {
  set path $::env(LANE_VIEWS)/vpu_lane_$corner.clock
  if {![file exists $path]} {
    utl::error FLW 940 "clock: no lane register latency at $corner ($path)"
  }
  set file [open $path]
  set figures [read $file]
  close $file
  if {![dict exists $figures register_mean] || [dict get $figures corner] ne $corner} {
    utl::error FLW 941 "clock: $path holds no register latency at $corner"
  }
  return [dict get $figures register_mean]
}

proc tap_arrivals {{kind late}} {
  return [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {${kind}_arrival $lane/clk}]
}

# the lanes' mean register arrival at a corner: the taps' mean arrival and the
# lane's own mean register latency; kind is late for the corner timed
# alone, or fast for the fast corner of a session with both
proc lane_target {{corner slow} {kind late}} {
  lassign [lane_view_latency $corner] lane_min lane_max
  set taps [tap_arrivals $kind]
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  set latency [lane_register_latency $corner]
  set target [expr {[mean $taps] + $latency}]
  utl::info FLW 930 [format "clock: taps %s ps at %s (spread %.1f ps), lane registers %.1f ps after the pin (tree paths %.1f to %.1f), target %.1f ps" \
    [join [lmap tap $taps {format %.1f $tap}] " "] $corner $spread $latency $lane_min $lane_max $target]
  return $target
}

# registers reached from a net through buffers and inverters; a clock gate
# ends the search and is returned apart
proc clock_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]/CLK
      }
    }
  }
  return [list $registers $gates]
}

# The branches of the band tree, each as an entry pin, the clock pins of its
# registers and its kind: every clock gate, and each buffer on the head's net
# that leads to registers alone. The register port's tree counts as a branch too,
# because in shift its clock shares the waveform of clk and its crossings
# into clk are timed for hold.
proc band_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach {root net} [list band [$block findNet clock_band] register_port [[$block findBTerm mgmt_clk] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # a branch's entry lies below its pads, so that they can be removed
      while {[string match clock_pad* [$inst getName]]} {
        set next [lindex [lmap load [[[$inst findITerm Y] getNet] getITerms] {
          expr {[$load isInputSignal] ? [$load getInst] : [continue]}
        }] 0]
        set inst $next
      }
      lassign [clock_sinks [[$inst findITerm Y] getNet]] registers gates
      if {[llength $gates] == 0 && [llength $registers] > 0} {
        lappend branches [list [$inst getName]/A $registers $root]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_sinks [[$inst findITerm GCLK] getNet]] registers gates
    if {[llength $registers] > 0} {
      lappend branches [list [$inst getName]/CLK $registers gate]
    }
  }
  return $branches
}

# registers that no clock reaches (none is expected) are left out
proc branch_mean {registers {kind late}} {
  set arrivals {}
  foreach pin $registers {
    set arrival [${kind}_arrival $pin]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [mean $arrivals]
}

# one pad buffer ahead of a group of pins on one net
proc pad_pins {pins} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [lindex $pins 0]]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(BAND_PAD_CELL) -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pad_cell -net_name clock_pad
}

# Each branch first gets one pad, which measures a pad's delay there; later
# rounds add the count that this delay gives, and a branch stops within half
# a pad of the target, which is the lane registers' arrival plus an offset.
proc balance_band_tree {offset} {
  set target [expr {[lane_target] + $offset}]
  set branches [band_branches]
  set step {}
  set before {}
  foreach branch $branches {
    lassign $branch pin registers
    dict set step $pin 20.0
    dict set before $pin [branch_mean $registers]
  }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set pads {}
    foreach branch $branches {
      lassign $branch pin registers
      set arrival [branch_mean $registers]
      set count [expr {int(floor(($target - $arrival) / [dict get $step $pin] + 0.5))}]
      if {$round == 0} {
        set count [expr {min($count, 1)}]
      }
      if {$count <= 0} {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        pad_pins [list $pin]
      }
      dict set pads $pin [list $arrival $count]
      incr added $count
    }
    if {[dict size $pads] == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {pin record} $pads {
      lassign $record arrival count
      set registers [lindex [lsearch -exact -inline -index 0 $branches $pin] 1]
      set now [branch_mean $registers]
      if {$now > $arrival} {
        dict set step $pin [expr {($now - $arrival) / $count}]
      }
    }
  }

  set means {}
  set means_before {}
  foreach branch $branches {
    lassign $branch pin registers
    lappend means [branch_mean $registers]
    lappend means_before [dict get $before $pin]
  }
  utl::info FLW 931 [format "clock: %d band branches padded with %d buffers; branch means %.1f to %.1f ps (mean %.1f), before %.1f to %.1f ps, target %.1f ps" \
    [llength $branches] $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean $means] \
    [tcl::mathfunc::min {*}$means_before] [tcl::mathfunc::max {*}$means_before] $target]
  return $target
}

# the band registers' mean arrival less the lanes', at the slow corner and at
# the fast one, in a session with both corners and no derates, and the fast
# corner's share of a pad's slow delay, read on the pads placed so far
proc leaf_offsets {} {
  set registers {}
  foreach branch [band_branches] {
    lassign $branch pin branch_registers root
    if {$root ne "register_port"} {
      lappend registers {*}$branch_registers
    }
  }
  set slow [expr {[branch_mean $registers late] - [lane_target slow late]}]
  set fast [expr {[branch_mean $registers fast] - [lane_target fast fast]}]
  set ratios {}
  foreach inst [get_cells -quiet clock_pad*] {
    set name [get_full_name $inst]
    set slow_delay [expr {[late_arrival $name/Y] - [late_arrival $name/A]}]
    set fast_delay [expr {[fast_arrival $name/Y] - [fast_arrival $name/A]}]
    if {$slow_delay > 0.0} {
      lappend ratios [expr {$fast_delay / $slow_delay}]
    }
  }
  if {[llength $ratios] == 0} {
    utl::error FLW 942 "clock: no pad to read the corners' delay ratio on"
  }
  return [list $slow $fast [mean $ratios]]
}

# bank clocks
# A bank clock pin loads 25 fF and is driven by its port's clock gate alone,
# which stands beside it, and the gates are fed by one trunk buffer at the
# banks. The trunk hangs on the ungated tree
# (the clock gates' tree or the free registers') at its nearest buffer that
# is early enough, and pads ahead of the trunk bring the pins to the given
# lead ahead of the registers. Fed from the free registers' tree entry at the
# band centre, 80 um away, the lead fell from 36 ps at SS to -10 ps at FF,
# since that wire's delay does not scale with the corner.
proc hang_banks {target lead} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set goal [expr {$target - $lead}]

  set pins {}
  set x 0
  set y 0
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    foreach name {rclk wclk} {
      set iterm [$bank findITerm $name]
      lappend pins $iterm
      set box [$iterm getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  # ungated tree buffers, from the band head through buffers only
  set candidates {}
  set nets [list [$block findNet clock_band]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend candidates $inst
        lappend nets $output
      }
    }
  }
  set near {}
  foreach inst $candidates {
    lassign [$inst getLocation] inst_x inst_y
    if {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu) < 40.0} {
      lappend near [list $inst [late_arrival [$inst getName]/Y]]
    }
  }
  if {[llength $near] == 0} {
    utl::error FLW 932 "clock: no ungated tree buffer within 40 um of the banks"
  }

  set trunk [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clock_banks_cell]
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block clock_banks]
  [$trunk findITerm Y] connect $trunk_net
  set names {}
  foreach iterm $pins {
    set gate [[branch_driver [$iterm getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 958 "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not by a clock gate"
    }
    $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
    set box [$iterm getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $trunk_net
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # the latest nearby buffer from which the pins still arrive by the goal,
  # else the earliest
  set near [lsort -real -decreasing -index 1 $near]
  foreach candidate $near {
    set source [[[lindex $candidate 0] findITerm Y] getNet]
    [$trunk findITerm A] connect $source
    estimate_parasitics -placement
    if {[mean [lmap name $names {late_arrival $name}]] < $goal + 5.0 || $candidate eq [lindex $near end]} {
      break
    }
    [$trunk findITerm A] disconnect
  }

  set count 0
  for {set round 0} {$round < 16} {incr round} {
    set arrival [mean [lmap name $names {late_arrival $name}]]
    if {$goal - $arrival < 10.0} {
      break
    }
    pad_pins [list clock_banks_cell/A]
    estimate_parasitics -placement
    incr count
  }
  set arrivals [lmap name $names {late_arrival $name}]
  utl::info FLW 933 [format "clock: bank clock pins at %.1f to %.1f ps after %d pads, %.1f ps ahead of the band registers' target" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count [expr {$target - [mean $arrivals]}]]
}

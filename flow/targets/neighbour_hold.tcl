set check neighbour_hold
source [file dirname [info script]]/flat_load.tcl
# timing without the parasitics of a whole lane says nothing about its hold
if {$unannotated > 0} {
  puts "neighbour_hold FAIL: $unannotated drivers have no parasitics"
  exit 1
}

# path classes
# Every lane port is registered on both sides, so a hold check either stays
# in one level or crosses the lane boundary once. A lane's elements reach
# another lane through the band input registers (beat0_q, beat1_q: the
# multiplicands, store data and, in sparing, a disabled lane's addend pair)
# and the borrowed-result registers (ro_held), and leave for the other lane
# from the permute output registers (xi_q) and the wi registers (wi_q, a
# helper's addend or a disabled lane's result). The crossings at these
# registers' data pins form the neighbour class. Control, status, load data,
# clock-gate enables and scan-in pins make up lane_to_band and band_to_lane.
set classes {lane_to_band band_to_lane neighbour band_to_macro band}
set starts {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    dict lappend starts $lane $pin
  } elseif {[regexp {^u_permute\.g_output\[\d\]\.xi_q\[|^u_lanes\.g_lane\[\d\]\.wi_q\[} $name]} {
    dict lappend starts spare $pin
  } else {
    dict lappend starts band $pin
  }
}
set ends {}
set gate_inputs [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate"] \
  -filter "direction == input && !is_clock"]
foreach pin [concat [all_registers -data_pins] $gate_inputs] {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    dict lappend ends $lane $pin
  } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
    dict lappend ends macro $pin
  } else {
    dict lappend ends band $pin
  }
}
foreach group [concat $lanes spare band] {
  if {![dict exists $starts $group]} {
    puts "neighbour_hold FAIL: no register starts a path in $group"
    exit 1
  }
}
foreach group [concat $lanes macro band] {
  if {![dict exists $ends $group]} {
    puts "neighbour_hold FAIL: no register or macro ends a path in $group"
    exit 1
  }
}

# Find the worst hold path from one start group to each endpoint, sort it
# into its class and part (the lane that launches or captures it, or none),
# and keep the endpoint's slack. With holds set, also note its hold buffers.
proc sort_paths {group targets {holds 0}} {
  global starts slacks buffers worst_paths
  set paths [find_timing_paths -path_delay min -from [dict get $starts $group] -to $targets \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set end_lane ""
    regexp {^(u_lane[0-3])/} $endpoint -> end_lane
    if {[string match u_lane* $group]} {
      if {$end_lane ne ""} {
        puts "neighbour_hold FAIL: $group reaches $endpoint with no band register between"
        exit 1
      }
      set part "$group launch"
      if {[regexp {^u_permute\.g_input\[\d\]\.beat[01]_q\[.*/D$|^u_lanes\.g_lane\[\d\]\.ro_held\[.*/D$} $endpoint]} {
        set class neighbour
      } else {
        set class lane_to_band
      }
    } elseif {$end_lane ne ""} {
      set part "$end_lane capture"
      set class [expr {$group eq "spare" && ![string match */SI $endpoint] ? "neighbour" : "band_to_lane"}]
    } else {
      set part ""
      set class [expr {[get_property [get_cells -of_objects [get_property $path endpoint]] is_memory] ? "band_to_macro" : "band"}]
    }
    if {![dict exists $slacks $class $part $endpoint] || $slack < [dict get $slacks $class $part $endpoint]} {
      dict set slacks $class $part $endpoint $slack
      if {$holds} {
        set cells {}
        foreach point [get_property $path points] {
          set cell [get_cells -of_objects [get_property $point pin]]
          if {[string match hold* [get_name $cell]]} {
            lappend cells [get_full_name $cell]
          }
        }
        dict set buffers $class $endpoint $cells
        if {![dict exists $worst_paths $class] || $slack < [lindex [dict get $worst_paths $class] 0]} {
          dict set worst_paths $class [list $slack "[get_full_name [get_property $path startpoint]] to $endpoint"]
        }
      }
    }
  }
}

proc part_worst {class part} {
  global slacks
  if {![dict exists $slacks $class $part]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[dict values [dict get $slacks $class $part]]]
}

# nominal taps
set slacks {}
set buffers {}
set worst_paths {}
set band_ends [concat [dict get $ends band] [dict get $ends macro]]
foreach lane $lanes {
  set others [concat {*}[lmap other $lanes {expr {$other eq $lane ? [list] : [dict get $ends $other]}}]]
  sort_paths $lane [concat $band_ends $others] 1
}
set all_ends [concat $band_ends {*}[lmap lane $lanes {dict get $ends $lane}]]
sort_paths spare $all_ends 1
sort_paths band $all_ends 1

puts "hold slack by path class at $tag in $mode, worst path of every endpoint:"
puts [format "%-14s %9s %10s %12s %13s  %s" class endpoints "worst ps" "under 10 ps" "hold buffers" "worst path"]
set failures {}
foreach class $classes {
  if {![dict exists $slacks $class]} {
    puts "neighbour_hold FAIL: class $class has no endpoints at $tag"
    exit 1
  }
  set endpoint_slacks {}
  dict for {part endpoints} [dict get $slacks $class] {
    dict for {endpoint slack} $endpoints {
      if {![dict exists $endpoint_slacks $endpoint] || $slack < [dict get $endpoint_slacks $endpoint]} {
        dict set endpoint_slacks $endpoint $slack
      }
    }
  }
  set worst [tcl::mathfunc::min {*}[dict values $endpoint_slacks]]
  set close 0
  foreach slack [dict values $endpoint_slacks] {
    if {$slack < 10.0} {
      incr close
    }
  }
  set holds {}
  foreach cells [dict values [dict get $buffers $class]] {
    foreach cell $cells {
      dict set holds $cell 1
    }
  }
  puts [format "%-14s %9d %10.1f %12d %13d  %s" $class [dict size $endpoint_slacks] $worst $close \
    [dict size $holds] [lindex [dict get $worst_paths $class] 1]]
  if {$worst < 0.0} {
    lappend failures [format "%s %.1f ps" $class $worst]
  }
}
puts "hold buffers: distinct cells named hold* on those worst paths"

# Tap offsets. set_clock_latency on a lane pin would make the clock ideal
# below it and lose the lane's own tree, so the offset is a delay assigned
# to the tap wire instead, scaled by the wire's derates so that the early
# and late arrivals at the lane both move by exactly the offset. Only the
# parts that cross into or out of the moved lane are timed again. Every
# class must keep positive slack with any one tap moved anywhere within the
# tap limit. TAP_LIMIT can only widen the sweep, which the self-test does.
set tap_limit 15
if {[info exists ::env(TAP_LIMIT)]} {
  if {![string is integer -strict $::env(TAP_LIMIT)] || $::env(TAP_LIMIT) < $tap_limit} {
    puts "neighbour_hold FAIL: TAP_LIMIT $::env(TAP_LIMIT) is not a whole number of ps from $tap_limit up"
    exit 1
  }
  set tap_limit $::env(TAP_LIMIT)
}
set offsets {}
foreach step {-3 -2 -1 1 2 3} {
  lappend offsets [expr {$step * $tap_limit / 3.0}]
}
proc tap_arrivals {edges} {
  lmap edge $edges {
    set pin [get_property $edge to_pin]
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}

puts "tap offsets at $tag: worst hold slack in ps of each class with one lane's tap moved"
puts [format "%-8s %9s %13s %13s %10s %14s %8s" lane offset {*}$classes]
set sweep {}
set departure 0.0
foreach lane $lanes {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $lane/clk]] -filter "direction == output"]
  set edges {}
  foreach edge [get_timing_edges -from $driver] {
    if {[string match $lane/* [get_full_name [get_property $edge to_pin]]]} {
      lappend edges $edge
    }
  }
  if {[llength $edges] == 0} {
    puts "neighbour_hold FAIL: no wire from the H-tree into $lane"
    exit 1
  }
  set base [tap_arrivals $edges]
  set driver_early [get_property $driver arrival_min_rise]
  set driver_late [get_property $driver arrival_max_rise]
  set raw {}
  foreach edge $edges arrivals $base {
    set early [expr {([lindex $arrivals 0] - $driver_early) / [get_property $edge delay_min_rise]}]
    set late [expr {([lindex $arrivals 1] - $driver_late) / [get_property $edge delay_max_rise]}]
    set delays {}
    foreach rf {rise fall} {
      lappend delays [get_property $edge delay_min_$rf] [get_property $edge delay_max_$rf]
    }
    lappend raw [list $early $late $delays]
  }

  foreach offset $offsets {
    foreach edge $edges edge_raw $raw {
      lassign $edge_raw early late delays
      foreach {min_delay max_delay} $delays rf {rise fall} {
        set from [get_property $edge from_pin]
        set to [get_property $edge to_pin]
        set_assigned_delay -net -$rf -min -from $from -to $to [expr {$min_delay + $offset / $early}]
        set_assigned_delay -net -$rf -max -from $from -to $to [expr {$max_delay + $offset / $late}]
      }
    }
    foreach moved [tap_arrivals $edges] arrivals $base {
      foreach now $moved before $arrivals {
        if {abs($now - $before - $offset) > 0.05} {
          puts [format "neighbour_hold FAIL: the tap of %s moved by %.2f ps, not %.1f" $lane [expr {$now - $before}] $offset]
          exit 1
        }
      }
    }

    set saved $slacks
    foreach class {lane_to_band band_to_lane neighbour} {
      dict unset slacks $class "$lane launch"
      dict unset slacks $class "$lane capture"
    }
    set others [concat {*}[lmap other $lanes {expr {$other eq $lane ? [list] : [dict get $ends $other]}}]]
    sort_paths $lane [concat $band_ends $others]
    sort_paths spare [dict get $ends $lane]
    sort_paths band [dict get $ends $lane]
    set row {}
    foreach class $classes {
      set worst ""
      foreach part [dict keys [dict get $slacks $class]] {
        set value [part_worst $class $part]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      lappend row $worst
      dict set sweep $class $lane $offset $worst
    }
    puts [format "%-8s %+6.1f ps %13.1f %13.1f %10.1f %14.1f %8.1f" $lane $offset {*}$row]
    foreach class {lane_to_band band_to_lane neighbour} {
      foreach side {launch capture} sign {1 -1} {
        if {[dict exists $saved $class "$lane $side"]} {
          set before [tcl::mathfunc::min {*}[dict values [dict get $saved $class "$lane $side"]]]
          set difference [expr {abs([part_worst $class "$lane $side"] - $before - $sign * $offset)}]
          set departure [expr {max($departure, $difference)}]
        }
      }
    }
    set slacks $saved
  }

  foreach edge $edges edge_raw $raw {
    lassign $edge_raw early late delays
    foreach {min_delay max_delay} $delays rf {rise fall} {
      set from [get_property $edge from_pin]
      set to [get_property $edge to_pin]
      set_assigned_delay -net -$rf -min -from $from -to $to $min_delay
      set_assigned_delay -net -$rf -max -from $from -to $to $max_delay
    }
  }
}

# A path that the moved lane launches gains the offset and one that it
# captures loses it, so each class first fails where the offset uses up the
# nominal slack of one of these parts.
puts [format "sweep against the nominal slack moved by the offset: largest difference %.2f ps" $departure]
foreach class $classes {
  set earlier ""
  set later ""
  foreach lane $lanes {
    set launch [part_worst $class "$lane launch"]
    if {$launch ne "" && ($earlier eq "" || $launch < [lindex $earlier 0])} {
      set earlier [list $launch $lane]
    }
    set capture [part_worst $class "$lane capture"]
    if {$capture ne "" && ($later eq "" || $capture < [lindex $later 0])} {
      set later [list $capture $lane]
    }
  }
  set words {}
  if {$earlier ne ""} {
    lappend words [format "earlier fails from %+.1f ps (%s)" [expr {-[lindex $earlier 0]}] [lindex $earlier 1]]
  }
  if {$later ne ""} {
    lappend words [format "later fails from %+.1f ps (%s)" [lindex $later 0] [lindex $later 1]]
  }
  if {[llength $words] == 0} {
    lappend words "no path crosses the lane boundary"
  }
  set limit {}
  foreach offset [list [lindex $offsets 0] [lindex $offsets end]] {
    lappend limit [tcl::mathfunc::min {*}[lmap lane $lanes {dict get $sweep $class $lane $offset}]]
  }
  puts [format "tap offset at %s, %s: %s; %.1f ps left at -%d ps, %.1f ps at +%d ps" $tag $class \
    [join $words ", "] [lindex $limit 0] $tap_limit [lindex $limit 1] $tap_limit]

  # worst of the sweep
  set worst ""
  foreach lane $lanes {
    foreach offset $offsets {
      set slack [dict get $sweep $class $lane $offset]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $lane $offset]
      }
    }
  }
  lassign $worst slack lane offset
  if {$slack < 0.0} {
    lappend failures [format "%s %.1f ps with the tap of %s %.0f ps %s" $class $slack $lane \
      [expr {abs($offset)}] [expr {$offset < 0 ? "early" : "late"}]]
  }
}

if {[llength $failures] > 0} {
  puts "neighbour_hold FAIL; pending row: neighbour_hold_[string tolower $tag]  [join $failures {, }] at $tag, taps within $tap_limit ps"
  exit 1
}
puts "neighbour_hold PASS at $corner, taps within $tap_limit ps"

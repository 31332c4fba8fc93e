# Holds a placed lane or top to the floorplan and scan targets.
# openroad through ORFS's "run" target, with LEVEL (lane or top) and ODB set;
# prints one line per rule and fails if any rule fails.
set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# a globally placed database is legalised here, in memory only, so that the
# keep-outs can be judged
if {[string match *3_3_place_gp* $::env(ODB)]} {
  detailed_placement
}

proc rule {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# edge of the die that a pin lies on
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

# macros, cells and area
set macros {}
set cell_area 0.0
set macro_area 0.0
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]] && ![string match *sync_meta* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# placement legality and supplies
rule [expr {[llength [$block getInsts]] > 0}] "the database holds a placed design"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
rule [expr {$unplaced == 0}] "every instance is placed ($unplaced are not)"
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set connected [expr {$supply ne "NULL" && [llength [$supply getSWires]] > 0}]
  rule $connected "$net has a grid"
  if {$connected} {
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq [$supply getSigType] && [$iterm getNet] ne $supply} {
          incr open
        }
      }
    }
    rule [expr {$open == 0}] "every $net pin is on its net ($open are not)"
  }
}

# scan
rule [expr {[llength $plain_flops] == 0}] \
  "every flop but a synchroniser's first stage is a scan flop ($scan_flops scan, [llength $plain_flops] plain: [lrange $plain_flops 0 4])"

# scan chains, walked from each scan input through buffers, the lockup latch
# and, at the top, the lane chains that a chain runs through

# the next scan flop, latch or lane scan input on a net, or the scan output
# port, through buffers
proc next_in_chain {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      return [list inst [$iterm getInst]]
    }
    if {$master eq "vpu_lane" && [string match scan_in* $pin]} {
      return [list lane $iterm]
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# chain report of the stitch script: each chain's flops of this level
proc read_chains {path} {
  set chains {}
  if {![file readable $path]} {
    return ""
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \S+ (\S+) \S+ ([0-9]+)$} $line -> port length]} {
      dict set chains $port $length
    } elseif {![regexp {^  \S+$} $line]} {
      close $file
      return ""
    }
  }
  close $file
  return $chains
}

# at the top, a lane chain counts with its length in the lane's report
set lane_chains {}
set lanes 0
if {$level eq "top"} {
  set lane_chains [read_chains $::env(LANE_SCAN_REPORT)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
      incr lanes
    }
  }
}

set lengths {}
set walked {}
set chained 0
set lockups 0
set lane_pins {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set own 0
  set length 0
  set last ""
  set end ""
  for {set steps 0} {$steps <= $scan_flops + 100} {incr steps} {
    lassign [next_in_chain $net] kind found
    if {$kind eq "lane"} {
      set pin [[$found getMTerm] getName]
      set lane_pin "[[$found getInst] getName]/$pin"
      lappend lane_pins $lane_pin
      set output [[$found getInst] findITerm [string map {scan_in scan_out} $pin]]
      if {![dict exists $lane_chains $pin] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        set end "$lane_pin, with no lane chain to follow"
        break
      }
      incr length [dict get $lane_chains $pin]
      set last $lane_pin
      set net [$output getNet]
      continue
    }
    if {$kind ne "inst"} {
      set end $found
      break
    }
    set master [[$found getMaster] getName]
    if {[string match SDFH* $master]} {
      incr own
      incr length
      set last [$found getName]
      set net [[$found findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$found findITerm Q] getNet]
    }
  }
  if {$length == 0} {
    continue
  }
  lappend lengths $length
  dict set walked [$bterm getName] $own
  incr chained $own
  rule [expr {[string match scan_out* $end] && ![string match *sync_meta* $last]}] \
    "the chain from [$bterm getName] ($length flops, $own of this level) ends at a scan output ($end)"
}
rule [expr {$chained == $scan_flops}] "every scan flop is in a chain ($chained of $scan_flops)"
if {$level eq "top"} {
  set expected [expr {$lanes * [dict size $lane_chains]}]
  set distinct [llength [lsort -unique $lane_pins]]
  rule [expr {$lanes == 4 && $expected > 0 && [llength $lane_pins] == $expected && $distinct == $expected}] \
    "each of the $expected lane chains in $::env(LANE_SCAN_REPORT) lies on one chain ([llength $lane_pins] passed, $distinct distinct, $lanes lanes)"
}

set reported [read_chains $::env(SCAN_REPORT)]
rule [expr {$reported ne "" && [dict size $reported] == [dict size $walked]}] \
  "the chain report $::env(SCAN_REPORT) lists [dict size $reported] chains, [dict size $walked] walked"
dict for {port length} $reported {
  rule [expr {[dict exists $walked $port] && [dict get $walked $port] == $length}] \
    "chain at $port: $length flops reported, [expr {[dict exists $walked $port] ? [dict get $walked $port] : "none"}] walked"
}
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  rule [expr {$longest <= 1.1 * $shortest}] "[llength $lengths] chains of $shortest to $longest flops, within 10%"
}

if {$level eq "top"} {
  rule [expr {$lockups == 1}] "one lockup latch follows the mgmt_clk flops at the head of a band chain ($lockups found)"
}

# routing layers
set top_layer [expr {$level eq "lane" ? "M5" : "M7"}]
rule [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "the flow routes up to $top_layer (MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER))"

# macros: orientation and pin edges facing a channel
proc check_pairs {names low high} {
  global block
  set byx {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend byx [list [[$inst getBBox] xMin] $inst]
  }
  set byx [lsort -integer -index 0 $byx]
  foreach {first second} $byx {
    set west [lindex $first 1]
    set east [lindex $second 1]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    rule [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) are a MY, R0 pair"
    rule [expr {$gap >= $low && $gap <= $high}] \
      "[$west getName] and [$east getName] face a channel of [format %.2f $gap] um ($low to $high)"
    rule [expr {[[$west getBBox] yMin] == [[$east getBBox] yMin]}] \
      "[$west getName] and [$east getName] stand level"
  }
}

proc banks {} {
  global macros
  set names {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

foreach inst $macros {
  rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] is fixed ([$inst getPlacementStatus])"
  set box [$inst getBBox]
  rule [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] lies inside the core"
}

# cells keep out of the macros' halos
proc cells_in {x1 y1 x2 y2} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set halo [expr {round(0.9 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [cells_in [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  rule [expr {[llength $inside] == 0}] "no cell within 0.9 um of [$inst getName] ([llength $inside] found)"
}

if {$level eq "lane"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  rule [expr {abs($width / $height - 1.5) <= 0.015}] \
    "the outline is 3:2 ([format %.2f $width] x [format %.2f $height] um)"
  # before repair, a globally placed lane may stand up to 5 points lower
  set lowest [expr {[string match *3_3_place_gp* $::env(ODB)] ? 51.0 : 54.0}]
  rule [expr {$utilization >= $lowest && $utilization <= 58.0}] \
    "utilisation with the banks is [format %.1f $utilization]% ($lowest to 58)"

  set names [banks]
  rule [expr {[llength $names] == 4}] "four bank macros ([llength $names])"
  if {[llength $names] == 4} {
    check_pairs $names 11.0 13.0
  }

  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      rule [expr {[pin_layers $bterm] eq "M5"}] "supply pin $name is on M5 straps ([pin_layers $bterm])"
      continue
    }
    set edge [pin_edge $bterm]
    set layers [pin_layers $bterm]
    if {$edge ne "south" || [llength [lsearch -all -inline -not -regexp $layers {^M[35]$}]] > 0} {
      rule 0 "pin $name lies on the south edge on M3 or M5 (found $edge, $layers)"
    }
    if {$name eq "clk"} {
      set box [$bterm getBBox]
      set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
      rule [expr {$offset <= 1.0}] "clk stands [format %.2f $offset] um from the middle of the south edge"
    }
  }
  rule 1 "pin sides checked for [llength [$block getBTerms]] pins"
}

if {$level eq "top"} {
  rule [expr {abs($utilization) < 100.0}] "utilisation [format %.1f $utilization]%"
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
      dict set lanes [$inst getName] $inst
    }
  }
  rule [expr {[lsort [dict keys $lanes]] eq {u_lane0 u_lane1 u_lane2 u_lane3}}] "lanes u_lane0 to u_lane3 ([dict keys $lanes])"
  if {[dict size $lanes] == 4} {
    set nw [[dict get $lanes u_lane0] getBBox]
    set ne [[dict get $lanes u_lane1] getBBox]
    set sw [[dict get $lanes u_lane2] getBBox]
    set se [[dict get $lanes u_lane3] getBBox]
    foreach {name orient} {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX} {
      set got [[dict get $lanes $name] getOrient]
      rule [expr {$got eq $orient}] "$name stands $orient ($got)"
    }
    rule [expr {[$nw xMax] < [$ne xMin] && [$sw xMax] < [$se xMin] && [$sw yMax] < [$nw yMin] && [$se yMax] < [$ne yMin]}] \
      "u_lane0 north-west, u_lane1 north-east, u_lane2 south-west, u_lane3 south-east"
    set north_channel [um [expr {[$ne xMin] - [$nw xMax]}]]
    set south_channel [um [expr {[$se xMin] - [$sw xMax]}]]
    set band [um [expr {[$nw yMin] - [$sw yMax]}]]
    rule [expr {$north_channel <= 10.0 && $south_channel <= 10.0}] \
      "channels between the lanes are [format %.2f $north_channel] and [format %.2f $south_channel] um (at most 10)"
    # the band grew from the plan's 40 um to 52 um (run top-route-2)
    rule [expr {abs($band - $::env(BAND)) <= 1.0}] "the band is [format %.2f $band] um high (the floorplan's $::env(BAND) um)"

    set in_channels [concat \
      [cells_in [$nw xMax] [$nw yMin] [$ne xMin] [$nw yMax]] \
      [cells_in [$sw xMax] [$sw yMin] [$se xMin] [$sw yMax]]]
    rule [expr {[llength $in_channels] == 0}] "the channels hold no standard cells ([llength $in_channels] found)"

    set names [banks]
    rule [expr {[llength $names] == 4}] "four store-queue macros ([llength $names])"
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach name $names {
      set box [[$block findInst $name] getBBox]
      rule [expr {[$box xMin] > $centre && [$box yMin] >= [$sw yMax] && [$box yMax] <= [$nw yMin]}] \
        "$name lies in the east half of the band"
    }
    if {[llength $names] == 4} {
      check_pairs $names 4.0 6.0
    }

    set sites 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box getDX] < 5 * $dbu && [$box yMin] >= [$sw yMax] && [$box yMax] <= [$nw yMin]} {
        incr sites
        set inside [cells_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        rule [expr {[llength $inside] == 0}] "clock buffer site at [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]] is free"
      }
    }
    rule [expr {$sites >= 7}] "$sites clock buffer sites are reserved in the band (root, branches, taps)"

    set edges {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set edge [pin_edge $bterm]
      set box [$bterm getBBox]
      set want ""
      set span {}
      if {[string match op_* $name] || [string match cmp_* $name] || $name eq "rst_n"} {
        set want west
        set span [list [$box yMin] [$sw yMax] [$nw yMin]]
      } elseif {[string match ld_* $name] || [string match st_* $name]} {
        set want east
        set span [list [$box yMin] [$se yMax] [$ne yMin]]
      } elseif {[string match mgmt_* $name] || [string match scan_* $name] || $name eq "test_mode"} {
        set want south
        set span [list [$box xMin] [$sw xMax] [$se xMin]]
      } elseif {$name eq "clk"} {
        set want north
        set span [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$centre - $dbu}] [expr {$centre + $dbu}]]
      }
      lassign $span at low high
      if {$edge ne $want || $at < $low || $at > $high} {
        rule 0 "pin $name lies on the $want edge next to the band or channel (found $edge)"
      }
      dict incr edges $edge
    }
    rule 1 "pin sides checked: $edges"
  }
}

puts "floorplan check: $failures failed"
if {$failures > 0} {
  exit 1
}

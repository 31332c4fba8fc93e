# clock wires
# The tree's nets route on M4 and M5, but round the banks and through the
# vias to the pins: on lane-clock-1's routed lane the 20 clock nets over
# 20 um read 45.5 ohm and 0.225 fF of extracted wire for each um that the
# tree stage had estimated on M5's values (19.3 ohm, 0.172 fF), and routing
# added 35 to 45 ps to the long hops. The builder and the branch balance
# therefore use the routed values (LANE_CLOCK_WIRE_RC, per um, in the
# units of the platform's setRC.tcl, kilohm and femtofarad).
lassign $::env(LANE_CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# bank clock gates
# Each bank port's clock gate drives that port's clock pin alone. The builder
# would put the gates on a tree of their own and clock the banks last, so the
# gates are taken off the clock net here and joined to the register tree
# after it is built, beside their pins, with the pins about 40 ps ahead of
# the flops, which covers most of the banks' hold time.
source $::env(FLOW_SCRIPTS)/clock_branches.tcl
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set gate [[branch_driver [[$inst findITerm $name] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 957 "clock: [$inst getName]/$name is driven by [$gate getName], not by a clock gate"
    }
    lappend ::bank_clock_pins [list [$gate getName] [$inst getName] $name]
    [$gate findITerm CLK] disconnect
  }
}
set ::bank_gates [lsort -unique [lmap entry $::bank_clock_pins {lindex $entry 0}]]
puts "bank clock gates taken off the tree: [llength $::bank_gates]"

# clock gates upsized
# The synthesised ICGx2 gates stood by their enable logic and drove their
# gated trees' root nets (up to 29 fF) with 192 ps of slew at SS (run
# lane-route-3), and ICGx8DC took that to 37 ps. Placed at their registers
# below, each gate drives only the root buffer of its own tree close by, and
# ICGx5, at half the area, serves. They are swapped ahead of the tree, so that
# the builder balances with their own delay.
set gate_master [[ord::get_db] findMaster $::env(LANE_CLOCK_GATE)]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx2_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "clock gates upsized to $::env(LANE_CLOCK_GATE): $upsized"

# clock gates split at the bank columns
# The placer leaves each gate by its enable logic, up to 60 um from its
# registers, and many gates clock registers on both sides of a bank. The
# builder then gave those gated trees 100 um of sink wire, routing took the
# wires round the banks' M1 to M4 blockage, and every other branch was
# padded with delay buffers to match (run clean-1). A gate whose registers lie
# between different bank columns gets one copy for each such group, and each
# copy stands at the centre of its registers. The copies share the gate's
# clock, enable and test enable, so the function is unchanged.
set block [ord::get_db_block]
set ::bank_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend ::bank_columns [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set ::bank_columns [lsort -integer $::bank_columns]

proc column_of {x} {
  set column 0
  foreach center $::bank_columns {
    if {$x > $center} {
      incr column
    }
  }
  return $column
}

proc iterm_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_at_center {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A group of more than LANE_GATE_LIMIT registers, or of 32 or more that
# spread over more than LANE_GATE_SPAN um, is halved along its longer side
# until none is, so that the builder needs only two short levels below a gate.
proc halve {iterms} {
  set points [lmap iterm $iterms {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $iterms]
  set span [expr {max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$count <= $::env(LANE_GATE_LIMIT) && ($count < 32 || $span <= $::env(LANE_GATE_SPAN))} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [halve [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]] \
    [halve [lmap point [lrange $points $half end] {lindex $point 0}]]]
}

# groups of fewer than min_group registers join the next column's
set min_group 16
set split_gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $::bank_gates} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend groups [column_of [iterm_x $iterm]] $iterm
    }
  }
  set merged {}
  set carry {}
  foreach column [lsort -integer [dict keys $groups]] {
    set carry [concat $carry [dict get $groups $column]]
    if {[llength $carry] >= $min_group} {
      lappend merged $carry
      set carry {}
    }
  }
  if {[llength $carry] > 0} {
    if {[llength $merged] == 0} {
      lappend merged $carry
    } else {
      lset merged end [concat [lindex $merged end] $carry]
    }
  }

  set merged [concat {*}[lmap iterms $merged {halve $iterms}]]

  place_at_center $inst [lindex $merged 0]
  set part 0
  foreach iterms [lrange $merged 1 end] {
    incr part
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
    set net [odb::dbNet_create $block "[$gated getName]_part$part"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_center $copy $iterms
    incr copies
  }
  if {$part > 0} {
    incr split_gates
  }
}
global_connect
puts "clock gates placed at their registers: $split_gates split into $copies more copies"

# tree buffers out of the bank channels
# A leaf buffer that the builder puts in a channel between banks reaches
# sinks on the far side of a bank only around it, on M4 and M5, and those
# sinks saw up to 165 ps of clock slew. While the tree is built and
# legalised, the channels and the gap between the pairs are blocked, and the
# placed cells are held so that only the new buffers and the clock gates
# move. lane_post_cts.tcl lifts both before the banks join the tree.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set banks [lsort -integer -index 0 $banks]
set ::channel_blockages {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  set west [lindex $west 1]
  set east [lindex $east 1]
  lappend ::channel_blockages [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
set ::held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend ::held_cells $inst
  }
}
puts "tree stage: [llength $::channel_blockages] bank channels blocked, [llength $::held_cells] placed cells held"

# clock distribution
# The builder put four levels between the clock pin and each gate, and the
# gates' trees up to four more (run lane-clock-3). Here two placed levels
# reach the gates, a spread buffer over the core and a root buffer for it
# beside the clock pin. The ungated registers get head buffers in groups
# like the gates'. Gates and heads are clustered, each cluster on the spread
# buffer at its centre, and the builder builds only below the gates and the
# heads.
proc clock_buffer {master name loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  # A net named like an instance loses its wires in the SPEF reader, which
  # takes the internal node name:index for a pin of that instance.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_center $inst $loads
  return $inst
}

set port_net [[$block findBTerm clk] getNet]
set branch_inputs {}
set registers {}
foreach iterm [$port_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend branch_inputs $iterm
  } else {
    lappend registers $iterm
  }
}
set head_master [[ord::get_db] findMaster $::env(LANE_HEAD_CELL)]
set tree_nets {}
set index 0
foreach group [halve $registers] {
  set head [clock_buffer $head_master clock_head_$index $group]
  lappend tree_nets [[[$head findITerm Y] getNet] getName]
  lappend branch_inputs [$head findITerm A]
  incr index
}

set head_count $index

# clusters seeded on a grid over the core
lassign $::env(LANE_CLOCK_GRID) columns rows
set core [$block getCoreArea]
set centers {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centers [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
  }
}
set points [lmap iterm $branch_inputs {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}]
for {set pass 0} {$pass < 10} {incr pass} {
  set clusters {}
  foreach iterm $branch_inputs point $points {
    lassign $point x y
    set nearest 0
    set best 1e12
    set number 0
    foreach center $centers {
      lassign $center center_x center_y
      set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $number
      }
      incr number
    }
    dict lappend clusters $nearest [list $iterm $x $y]
  }
  set centers [lmap number [lsort -integer [dict keys $clusters]] {
    set members [dict get $clusters $number]
    list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}] \
      [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  }]
}

set spread_master [[ord::get_db] findMaster $::env(LANE_SPREAD_CELL)]
set ::clock_distribution_nets {}
set spread_inputs {}
set number 0
foreach members [dict values $clusters] {
  set spread [clock_buffer $spread_master clock_spread_$number [lmap member $members {lindex $member 0}]]
  lappend spread_inputs [$spread findITerm A]
  lappend ::clock_distribution_nets [[[$spread findITerm Y] getNet] getName]
  incr number
}

# With one root for all spread buffers, its net branched over about 300 um,
# and the far spread buffers saw up to 200 ps of clock slew at the tree
# stage. Each root therefore drives the wire to one spread buffer only.
set pin_box [[$block findBTerm clk] getBBox]
set number 0
foreach input $spread_inputs {
  set root [clock_buffer $spread_master clock_root_$number [list $input]]
  [$root findITerm A] connect $port_net
  lappend ::clock_distribution_nets [[[$root findITerm Y] getNet] getName]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [[$root getMaster] getWidth]) / 2}] [$core yMin]
  incr number
}
global_connect

# scan order by clock net, once each gate copy and head has a net of its
# own, so that a chain does not hop between copies
source $::env(FLOW_SCRIPTS)/scan_order.tcl

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::bank_gates} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "clock distribution: [llength $spread_inputs] root and spread buffers, $head_count heads, builder below [llength $tree_nets] nets"

# clock H-tree
# The root buffer at the band centre drives an M6 trunk west and east to a
# branch buffer on each pair's clock midline. Each branch drives an M7 trunk
# north and south to a tap buffer under a lane clock pin. The buffers stand on
# the sites that top_reserve.tcl kept free, so the four paths are mirror
# images and the taps match without tuning.
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set north_west [[$block findInst u_lane0] getBBox]
set north_east [[$block findInst u_lane1] getBBox]
set south_west [[$block findInst u_lane2] getBBox]
set band_bottom [expr {[$south_west yMax] / double($dbu)}]
set band_top [expr {[$north_west yMin] / double($dbu)}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set centre [expr {([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]

proc clock_pin_x {block dbu lane} {
  set pin [[[$block findInst $lane] findITerm clk] getBBox]
  return [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
}
set west [clock_pin_x $block $dbu u_lane0]
set east [clock_pin_x $block $dbu u_lane1]

# reservations
# The buffer sites become the buffers' places and the M6 and M7 corridors
# open for the trunks; both are found by what top_reserve.tcl made.
set sites {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
utl::info FLW 920 "clock: [llength $sites] buffer sites and $opened trunk corridors released"

# A buffer goes into the reserved site nearest the point, centred on the site
# and in the row nearest the point, with the row's orientation. Buffers west
# of the root are mirrored, so that their pins mirror those of the east side.
proc place_clock_buffer {sites name master x y {mirror 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set best ""
  set best_distance 1e12
  foreach site $sites {
    lassign $site x1 y1 x2 y2
    set distance [expr {abs(($x1 + $x2) / 2.0 - $point_x) + abs(($y1 + $y2) / 2.0 - $point_y)}]
    if {$distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  lassign $best x1 y1 x2 y2
  set chosen ""
  set row_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMin] > $x1 || [$box xMax] < $x2} {
      continue
    }
    # a tie goes to the lower row, so that mirrored sites get the same one
    set distance [expr {abs([$box yMin] + [$box yMax] - 2 * $point_y)}]
    if {$distance < $row_distance || ($distance == $row_distance && [$box yMin] < [[$chosen getBBox] yMin])} {
      set chosen $row
      set row_distance $distance
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 921 "clock: no row under the site for $name"
  }
  set spacing [$chosen getSpacing]
  lassign [$chosen getOrigin] row_x row_y
  set left [expr {($x1 + $x2 - [$master getWidth]) / 2}]
  set left [expr {$row_x + (($left - $row_x) / $spacing) * $spacing}]
  set inst [odb::dbInst_create $block $master $name]
  set orient [$chosen getOrient]
  if {$mirror} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc connect_buffer {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

set clock [[$block findBTerm clk] getNet]
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

# every clk sink but the port itself moves to the band, the lanes or the banks
source $::env(FLOW_SCRIPTS)/clock_branches.tcl
set band_sinks {}
set bank_pins {}
set bank_gates {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "vpu_lane"} {
    continue
  }
  if {[string match ICG* [$master getName]] && [bank_gate $inst]} {
    lappend bank_pins $iterm
    lappend bank_gates [$inst getName]
  } else {
    lappend band_sinks $iterm
  }
}

# root and branches
set root [place_clock_buffer $sites clock_root_cell $trunk_buffer $centre $band_middle]
set root_net [odb::dbNet_create $block clock_root]
connect_buffer $root $clock $root_net
set branches {}
foreach {side x lanes mirror} [list west $west {u_lane0 u_lane2} 1 east $east {u_lane1 u_lane3} 0] {
  set branch [place_clock_buffer $sites clock_branch_${side}_cell $trunk_buffer $x $band_middle $mirror]
  set branch_net [odb::dbNet_create $block clock_branch_$side]
  connect_buffer $branch $root_net $branch_net
  lappend branches $branch_net

  # taps, each in the band row next to its lane's clock pin
  lassign $lanes north south
  foreach lane $lanes y [list [expr {$band_top - 0.135}] [expr {$band_bottom + 0.135}]] {
    set tap [place_clock_buffer $sites clock_tap_${lane}_cell $tap_buffer $x $y $mirror]
    set tap_net [odb::dbNet_create $block clock_tap_$lane]
    connect_buffer $tap $branch_net $tap_net
    set pin [[$block findInst $lane] findITerm clk]
    $pin disconnect
    $pin connect $tap_net
  }
}

# trunk wires at minimum width and double spacing on M6 and M7
# Global routing gives all clock nets above the leaves one layer range
# (M4 to M7), and a rule that only changed M6 and M7 made M4 and M5 the
# cheaper layers for the trunks, which then took them. M4 and M5 are
# therefore given a width and spacing of 0.12 um (five tracks), so that the
# trunks take M6 and M7 and keep M4 and M5 for their via stacks.
# Wider trunks failed sign-off. At double width the deck barred widths that
# are even multiples of the minimum (M6.W.3, M7.W.3, 23 markers, run
# top-route-5). At three widths the spacing table wants 0.072 um from them,
# and the router kept signal wires 0.064 um away with either rule spacing
# (2 and 23 markers, runs top-route-6 and top-route-7). At the minimum width
# the trunk routed clean (run top-eco-7).
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$name in {M4 M5}} {
    lappend widths $name 0.12
    lappend spacings $name 0.12
  } else {
    lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets [list $clock $root_net {*}$branches]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend trunk_nets [$block findNet clock_tap_$lane]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setSigType CLOCK
}
# supplies first: global_connect skips a cell that is marked dont_touch
global_connect
set_dont_touch [get_cells {clock_root_cell clock_branch_*_cell clock_tap_*_cell}]

# band tree
# The band's registers and clock gates hang on one head buffer next to the
# root. The bank macros' clock gates stay off the tree until it is built
# (top_post_cts.tcl), since the tree builder would give them a tree of their
# own with its latency unbalanced to the registers.
set head [odb::dbInst_create $block $tap_buffer clock_band_cell]
lassign [$root getLocation] root_x root_y
$head setLocation $root_x [expr {$root_y - 270}]
$head setPlacementStatus PLACED
set band_net [odb::dbNet_create $block clock_band]
connect_buffer $head $root_net $band_net
foreach iterm $band_sinks {
  $iterm disconnect
  $iterm connect $band_net
}
foreach iterm $bank_pins {
  $iterm disconnect
}
utl::info FLW 922 "clock: [llength $band_sinks] band sinks on clock_band, [llength $bank_pins] bank clock gates held off the tree"

# The tree builder gets the band's nets only: the head's net, each clock
# gate's output and the register port's clock.
set tree_nets [list clock_band [[[$block findBTerm mgmt_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $bank_gates} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Clock wires are estimated on M5, between the leaves on M2 to M4 and the
# upper levels on M4 to M7, and not at the platform's 51 ohm/um. Estimated
# on M6 and M7, the band's registers came 30 ps later at global routing than
# the tree stage had balanced them.
set_wire_rc -clock -layer M5
# The band's tree is built of SLVT buffers, whose delay scales from SS to FF
# about as the lanes' wire-heavy latency does. With LVT buffers the band's
# register mean stood 13.3 ps further ahead of the lanes' at FF than at SS
# at the tree stage, with SLVT buffers 1.5 ps (trial band-slvt-1).
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -apply_ndr none -repair_clock_nets]
utl::info FLW 923 "clock: tree builder roots: [llength $tree_nets] nets"

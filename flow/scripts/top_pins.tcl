# top-level pins
# The core interface enters at the band's west end and the L1 at its east
# end; the register port and the test pins use the south channel, and clk
# enters at the middle of the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north_west [[$block findInst u_lane0] getBBox]
set north_east [[$block findInst u_lane1] getBBox]
set south_west [[$block findInst u_lane2] getBBox]
set south_east [[$block findInst u_lane3] getBBox]
set band_bottom [expr {[$south_west yMax] / double($dbu)}]
set band_top [expr {[$north_west yMin] / double($dbu)}]
set channel_left [expr {[$south_west xMax] / double($dbu)}]
set channel_right [expr {[$south_east xMin] / double($dbu)}]
set centre [expr {([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]
set height [expr {[$die yMax] / double($dbu)}]

# The clk pin is as wide as the clock trunk's M7, so that the trunk's end and
# the pin form one rectangle. A minimum-width pin under a double-width trunk
# left three Rect Only markers (run top-route-5).
place_pin -pin_name clk -layer M7 -location [list $centre $height] -pin_size {0.032 0.3} -force_to_die_boundary

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match op_* $name] || [string match cmp_* $name] || $name eq "rst_n"} {
    lappend west $name
  } elseif {[string match ld_* $name] || [string match st_* $name]} {
    lappend east $name
  } elseif {[string match mgmt_* $name] || [string match scan_* $name] || $name eq "test_mode"} {
    lappend south $name
  } else {
    utl::error FLW 904 "top: port $name has no edge"
  }
}
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $south -region bottom:$channel_left-$channel_right

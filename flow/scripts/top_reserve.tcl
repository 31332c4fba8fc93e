# clock tree keep-outs, made after the power grid so that they block none
# of its via stacks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_west [[$block findInst u_lane0] getBBox]
set north_east [[$block findInst u_lane1] getBBox]
set south_west [[$block findInst u_lane2] getBBox]
set core [$block getCoreArea]
set top [expr {[$core yMax] / double($dbu)}]
set band_bottom [expr {[$south_west yMax] / double($dbu)}]
set band_top [expr {[$north_west yMin] / double($dbu)}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set channel_left [expr {[$north_west xMax] / double($dbu)}]
set channel_right [expr {[$north_east xMin] / double($dbu)}]
set centre [expr {($channel_left + $channel_right) / 2.0}]

# clock tree reservations
# Sites for the root buffer at the band centre, a branch buffer on each pair
# midline and a tap buffer at each lane clock pin stay free of cells, and
# corridors on M6 and M7 stay free of signal wires, until the H-tree is built.
# a site slides east in 0.5 um steps until it covers no tap or endcap,
# which detailed placement would otherwise find outside its rows
proc reserve_site {block dbu x y} {
  set y1 [expr {round(($y - 0.81) * $dbu)}]
  set y2 [expr {round(($y + 0.81) * $dbu)}]
  for {set step 0} {$step < 8} {incr step} {
    set x1 [expr {round(($x - 1.0 + 0.5 * $step) * $dbu)}]
    set x2 [expr {$x1 + round(2.0 * $dbu)}]
    set covered 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} && [$box xMax] > $x1 && [$box xMin] < $x2 \
          && [$box yMax] > $y1 && [$box yMin] < $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
      return
    }
  }
  utl::error FLW 906 "top: no free clock buffer site near [format %.1f $x] [format %.1f $y]"
}
proc reserve_wire {block dbu layer x1 y1 x2 y2} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

reserve_site $block $dbu $centre $band_middle
reserve_wire $block $dbu M7 [expr {$centre - 0.4}] $band_middle [expr {$centre + 0.4}] [expr {$top + 1.0}]
foreach name {u_lane0 u_lane1} {
  set pin [[[$block findInst $name] findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  reserve_site $block $dbu $x $band_middle
  reserve_site $block $dbu $x [expr {$band_top - 0.81}]
  reserve_site $block $dbu $x [expr {$band_bottom + 0.81}]
  reserve_wire $block $dbu M7 [expr {$x - 0.4}] $band_bottom [expr {$x + 0.4}] $band_top
  reserve_wire $block $dbu M6 [expr {min($x, $centre) - 0.4}] [expr {$band_middle - 0.4}] \
    [expr {max($x, $centre) + 0.4}] [expr {$band_middle + 0.4}]
}

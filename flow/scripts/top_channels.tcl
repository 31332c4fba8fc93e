# The channels between the lanes of each pair hold no standard cells, so the
# rows that cross them are cut at the lanes' edges.
set block [ord::get_db_block]
set north_west [[$block findInst u_lane0] getBBox]
set north_east [[$block findInst u_lane1] getBBox]
set south_west [[$block findInst u_lane2] getBBox]
set south_east [[$block findInst u_lane3] getBBox]
set channels [list \
  [list [$north_west xMax] [$north_west yMin] [$north_east xMin] [$north_west yMax]] \
  [list [$south_west xMax] [$south_west yMin] [$south_east xMin] [$south_west yMax]]]

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel left bottom right top
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] x y
    set west [expr {($left - $x) / $spacing}]
    set east [expr {($right - $x + $spacing - 1) / $spacing}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $spacing
    }
    if {$east < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $spacing}] $y $orient HORIZONTAL \
        [expr {$count - $east}] $spacing
    }
    incr cut
    break
  }
}
utl::info FLW 905 "top: $cut rows cut at the channels between the lanes"

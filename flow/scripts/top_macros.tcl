# lanes
# Four copies of the hardened lane in a 2x2 arrangement, each with its pin
# edge on the band; the north pair stands as built, the south pair mirrored.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

set lanes {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vpu_lane { lappend lanes [$inst getName] }
    fakeregfile_64x64 { lappend banks [$inst getName] }
  }
}
set lanes [lsort $lanes]
set banks [lsort $banks]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3} || [llength $banks] != 4} {
  utl::error FLW 903 "top: lanes u_lane0..3 and four store-queue macros expected, found $lanes and $banks"
}

set lane [$db findMaster vpu_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
place_macro -macro_name u_lane0 -location [list $left [expr {$top - $lane_height}]] -orientation R0
place_macro -macro_name u_lane2 -location [list $left $bottom] -orientation MX

# place_macro puts the lanes' M3 and M5 pins on their tracks, a 0.144 um
# grid, so the east pair is rounded down to it to stay inside the core
set east_lane [expr {floor(($right - $lane_width) / 0.144) * 0.144}]
place_macro -macro_name u_lane1 -location [list $east_lane [expr {$top - $lane_height}]] -orientation R0
place_macro -macro_name u_lane3 -location [list $east_lane $bottom] -orientation MX

set band_bottom [expr {$bottom + $lane_height}]
set band_top [expr {$top - $lane_height}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

# store queue
# Two mirrored pairs, pin edges facing 5 um channels, at the east end of the
# band. The first channel is centred on u_lane1's clock midline, where the
# H-tree's branch buffer and its M7 trunk run down between the macros; the
# strip of about 20 um east of them holds the L1 load and store registers.
set bank [$db findMaster fakeregfile_64x64]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set pair [expr {2 * $bank_width + 5.0}]
set clock_pin [[[$block findInst u_lane1] findITerm clk] getBBox]
set midline [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set east [expr {$midline - 2.5 - $bank_width}]
set y [expr {$band_middle - $bank_height / 2.0}]
set places [list \
  [list $east MY] \
  [list [expr {$east + $bank_width + 5.0}] R0] \
  [list [expr {$east + $pair}] MY] \
  [list [expr {$east + $pair + $bank_width + 5.0}] R0]]
foreach name $banks place $places {
  lassign $place x orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

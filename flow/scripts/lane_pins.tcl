# pins on the band-facing edge
# Every signal pin lies on the south edge, on M3 or M5; the clock stands at
# its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.3} -force_to_die_boundary

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  lappend names [$bterm getName]
}
set_io_pin_constraint -region bottom:* -pin_names $names

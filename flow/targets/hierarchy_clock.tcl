# Insertion delay and skew of clk across the hierarchy at one corner: each
# tap's arrival plus the lane's own latencies (LANE_LATENCY, from the lane's
# run at the same corner), and the band's own sinks. Every latency is a late
# arrival, so the skew is their spread without the derate counted twice.
# The specification's clock budgets add the lane's internal latency (250 ps)
# and the band's leaf latency against the lane's (10 ps), taken as the mean
# register arrival of each, banks left out.
source [file dirname [info script]]/load.tcl

set file [open $::env(LANE_LATENCY)]
set lane [read $file]
close $file
if {[dict get $lane corner] ne $corner} {
  error "lane latencies are for [dict get $lane corner], not $corner"
}

set taps [lmap pin [get_pins -quiet {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}] {arrival $pin}]
if {[llength $taps] != 4} {
  error "[llength $taps] lane clock pins, not 4"
}
# The lane's latencies were timed with an assumed slew at its clock pin.
set slews [lmap pin [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}] {get_property $pin slew_max_rise}]
set slew_error [expr {max(abs([tcl::mathfunc::max {*}$slews] - [dict get $lane pin_transition]), \
  abs([tcl::mathfunc::min {*}$slews] - [dict get $lane pin_transition]))}]

set band {}
set band_registers {}
foreach pin [clock_sinks] {
  set time [arrival $pin]
  lappend band $time
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend band_registers $time
  }
}
if {[llength $band_registers] == 0} {
  error "clk reaches no flop of the band"
}

set lane_latest [expr {[tcl::mathfunc::max {*}$taps] + [dict get $lane latest]}]
set lane_earliest [expr {[tcl::mathfunc::min {*}$taps] + [dict get $lane earliest]}]
set band_latest [tcl::mathfunc::max {*}$band]
set band_earliest [tcl::mathfunc::min {*}$band]
set insertion [expr {max($lane_latest, $band_latest)}]
set skew [expr {$insertion - min($lane_earliest, $band_earliest)}]
set lane_internal [dict get $lane latest]
set lane_leaf [expr {[tcl::mathop::+ {*}$taps] / 4.0 + [dict get $lane register_mean]}]
set band_leaf [expr {[tcl::mathop::+ {*}$band_registers] / [llength $band_registers]}]
set leaf_offset [expr {$band_leaf - $lane_leaf}]

puts [format "lane sinks (%d a lane): %.1f to %.1f ps" [dict get $lane sinks] $lane_earliest $lane_latest]
puts [format "band sinks (%d): %.1f to %.1f ps" [llength $band] $band_earliest $band_latest]
puts [format "parasitics: top %s, lane %s" $parasitics [dict get $lane parasitics]]
puts [format "tap slew at the lane clock pins %.1f to %.1f ps, lane latencies timed with %.1f ps" \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [dict get $lane pin_transition]]
puts [format "clock_insertion %.1f ps at %s (limit 600)" $insertion $corner]
puts [format "clock_skew %.1f ps at %s (limit 100)" $skew $corner]
puts [format "clock_lane_latency %.1f ps at %s (limit 250)" $lane_internal $corner]
puts [format "clock_leaf_offset %+.1f ps at %s, band registers %.1f ps against lane registers %.1f ps (limit 10)" \
  $leaf_offset $corner $band_leaf $lane_leaf]

set failed 0
if {$slew_error > 5.0} {
  puts [format "clock_pin_transition FAIL; pending row: clock_pin_transition_%s  tap slew %.1f ps from the lane's assumed %.1f ps at %s, limit 5" \
    [string tolower $tag] $slew_error [dict get $lane pin_transition] $tag]
  set failed 1
}
if {$insertion > 600.0} {
  puts [format "clock_insertion FAIL; pending row: clock_insertion_%s  %.1f ps at %s, limit 600" [string tolower $tag] $insertion $tag]
  set failed 1
}
if {$skew > 100.0} {
  puts [format "clock_skew FAIL; pending row: clock_skew_%s  %.1f ps at %s, limit 100" [string tolower $tag] $skew $tag]
  set failed 1
}
if {$lane_internal > 250.0} {
  puts [format "clock_lane_latency FAIL; pending row: clock_lane_latency_%s  %.1f ps from the lane clock pin at %s, limit 250" \
    [string tolower $tag] $lane_internal $tag]
  set failed 1
}
if {abs($leaf_offset) > 10.0} {
  puts [format "clock_leaf_offset FAIL; pending row: clock_leaf_offset_%s  band registers %+.1f ps from lane registers at %s, limit 10" \
    [string tolower $tag] $leaf_offset $tag]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock_insertion, clock_skew, clock_lane_latency and clock_leaf_offset PASS at $corner"

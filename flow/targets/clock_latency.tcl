# Clock latency from the lane's clock pin to its flops and macros at one
# corner, written to FIGURES for the insertion delay and skew across the
# hierarchy. At the top an H-tree tap drives the clock pin, so here the pin
# has no driving cell, only the tap's slew (CLOCK_PIN_TRANSITION), which
# the top's clock report holds against the routed taps.
set ::env(TIMING_VIEW) 1
source [file dirname [info script]]/load.tcl
set transition [dict get $::env(CLOCK_PIN_TRANSITION) $corner]
set_input_transition $transition [get_ports clk]

set sinks [clock_sinks]
if {[llength $sinks] == 0} {
  error "clk reaches no flop or macro"
}
set times [lmap pin $sinks {arrival $pin}]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set registers [lmap pin $sinks {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  arrival $pin
}]
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "lane clock pin to %d sinks at %s: %.1f to %.1f ps, %d registers at %.1f ps on average, parasitics %s" \
  [llength $sinks] $corner $earliest $latest [llength $registers] $register_mean $parasitics]

set file [open $::env(FIGURES) w]
puts $file [list corner $corner sinks [llength $sinks] latest $latest earliest $earliest \
  register_mean $register_mean parasitics $parasitics pin_transition $transition]
close $file

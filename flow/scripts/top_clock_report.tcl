# clock figures at one corner (CORNERS); the lanes' registers are taken from
# their timing view and the register latency written beside it
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set corner $::env(CORNERS)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  # as the tree stage estimated them (top_htree.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source $::env(FLOW_SCRIPTS)/top_clock.tcl
# without the derates, as the tree stage balances the band and as the lane's
# register latency is written
unset_timing_derate

set taps [tap_arrivals]
lassign [lane_view_latency $corner] lane_min lane_max
set target [lane_target $corner]

set arrivals {}
foreach branch [band_branches] {
  lassign $branch pin registers root
  if {$root eq "register_port"} {
    continue
  }
  foreach register $registers {
    lappend arrivals [late_arrival $register]
  }
}
set banks {}
foreach inst [get_cells -hierarchical * -filter "ref_name == fakeregfile_64x64"] {
  lappend banks [late_arrival [get_full_name $inst]/rclk] [late_arrival [get_full_name $inst]/wclk]
}
set band_mean [mean $arrivals]
set earliest [expr {min([tcl::mathfunc::min {*}$arrivals], [tcl::mathfunc::min {*}$banks], [tcl::mathfunc::min {*}$taps] + $lane_min)}]
set latest [expr {max([tcl::mathfunc::max {*}$arrivals], [tcl::mathfunc::max {*}$banks], [tcl::mathfunc::max {*}$taps] + $lane_max)}]

puts [format "FIGURE %s_tap_spread_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
puts [format "FIGURE %s_tap_mean_ps %.1f" $corner [mean $taps]]
puts [format "FIGURE %s_band_register_mean_ps %.1f" $corner $band_mean]
puts [format "FIGURE %s_band_register_range_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts [format "FIGURE %s_lane_register_mean_ps %.1f" $corner $target]
puts [format "FIGURE %s_band_minus_lane_ps %.1f" $corner [expr {$band_mean - $target}]]
puts [format "FIGURE %s_bank_lead_ps %.1f" $corner [expr {$band_mean - [mean $banks]}]]
puts [format "FIGURE %s_insertion_max_ps %.1f" $corner $latest]
puts [format "FIGURE %s_skew_ps %.1f" $corner [expr {$latest - $earliest}]]

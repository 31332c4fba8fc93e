# one corner of a database with the clock tree, in sign-off's func mode
source [file dirname [info script]]/corner.tcl
if {[info exists ::env(LANE_VIEWS)]} {
  read_liberty $::env(LANE_VIEWS)/vpu_lane_$corner.lib
}
read_db $::env(ODB)

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  source $kit/setRC.tcl
  # clock wires on the layers that the level's tree routes on, as the flow
  # estimates them
  if {[info exists ::env(CLOCK_WIRE_RC)]} {
    set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
  } elseif {[info exists ::env(CLOCK_LAYERS)] && [llength $::env(CLOCK_LAYERS)] == 1} {
    set_wire_rc -clock -layer $::env(CLOCK_LAYERS)
  } elseif {[info exists ::env(CLOCK_LAYERS)]} {
    set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(SDC)

# flop and macro clock pins that clk reaches; clock gates and lanes are no sinks
proc clock_sinks {} {
  set pins [all_registers -clock clk -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  set sinks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] eq "vpu_lane"} {
      continue
    }
    dict set sinks [get_full_name $pin] $pin
  }
  return [dict values $sinks]
}

# the late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# both levels of the die in sta at one corner and mode, each with its own
# extracted parasitics; FAIL lines carry the caller's name (check)
source [file dirname [info script]]/corner.tcl
set mode $::env(MODE)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vpu_top

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    puts "$check FAIL: $lane is not an instance of the lane's netlist"
    exit 1
  }
}

# The lane's SPEF goes under every instance, unless LANE_SPEFS gives
# instance and file pairs. An instance left out of the pairs gets none.
if {[info exists ::env(LANE_SPEFS)]} {
  set lane_spefs $::env(LANE_SPEFS)
} else {
  set lane_spefs {}
  foreach lane $lanes {
    dict set lane_spefs $lane $::env(LANE_SPEF)
  }
}
proc read_parasitics {} {
  global lane_spefs
  read_spef $::env(TOP_SPEF)
  dict for {lane spef} $lane_spefs {
    read_spef -path $lane $spef
  }
}
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(SDC)

if {$mode eq "shift"} {
  source [file dirname [info script]]/../scripts/shift_enables.tcl
  hold_scan_enables
}

# the SDC's set_load is timed only once the parasitics are read again
read_parasitics

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]} {
  puts "$check FAIL: the parasitic annotation report can't be read"
  exit 1
}
# A driver that loads nothing has no wire to annotate: the tree's dummy
# loads (clkload*) and input ports that nothing reads. Only drivers with
# loads count.
set unannotated 0
set loadless 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    puts "$check FAIL: unannotated driver $name can't be found"
    exit 1
  }
  set loads 0
  if {[llength $net] > 0} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr loadless
  } else {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated driver with loads: $name"
    }
  }
}
puts "unannotated drivers: $reported reported, $loadless of them load nothing, $unannotated with loads"

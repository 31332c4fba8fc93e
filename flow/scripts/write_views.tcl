# timing view at one corner, and the abstract, of a placed or routed block
# One corner a session: with several loaded, every view gets the slow
# clock-to-output and hides hold at the level above.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_SOURCE)


# The stage's own SDC holds the flow's driving cells, clk's too, which
# write_timing_model would count into every arc, so only the database is read.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
set ::env(TIMING_VIEW) 1
source $::env(PROJECT_SDC)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# setup and hold arcs with the derates and the input slew
# write_timing_model leaves out the derates and times the inputs with an
# ideal transition, so a top read the reset into the lane 73 ps better than
# flat timing did (run top-route-5). Each input's arcs are therefore moved by
# what the derates and a slower input take from the slack of the paths
# behind it, as tables over the input transition. Hold keeps the ideal
# transition's value where a slower input would ease it.
set transitions {5 50 100 200 320}
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port]
}
proc input_slacks {inputs} {
  set slacks {}
  foreach name $inputs {
    set port [get_ports $name]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set derated {}
foreach transition $transitions {
  set_input_transition $transition [get_ports $inputs]
  dict set derated $transition [input_slacks $inputs]
}
set_input_transition 0 [get_ports $inputs]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach cell [get_lib_cells -quiet */fakeregfile_64x64] {
  set_timing_derate -early 1.0 -cell_delay $cell
  set_timing_derate -late 1.0 -cell_delay $cell
}
set plain [input_slacks $inputs]

# register clock latency
# The level above balances its own registers against this level's, so the
# mean, earliest and latest clock arrival at the registers (clock gates and
# macros left out) are written beside the timing view, from the clock pin
# with an ideal transition and without the derates.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    utl::error FLW 938 "views: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $time
}
if {[llength $arrivals] == 0} {
  utl::error FLW 939 "views: clk reaches no register"
}
set latency [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $latency [list corner $corner registers [llength $arrivals] \
  register_mean [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
  earliest [format %.2f [tcl::mathfunc::min {*}$arrivals]] latest [format %.2f [tcl::mathfunc::max {*}$arrivals]]]
close $latency

proc slack_loss {plain derated name transition index} {
  set base [lindex [dict get $plain $name] $index]
  set slack [lindex [dict get $derated $transition $name] $index]
  foreach value [list $base $slack] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return 0.0
    }
  }
  return [expr {$base - $slack}]
}

set in [open $view]
set lines [split [read $in] "\n"]
close $in
set out [open $view w]
set pin ""
set check ""
set shifted 0
foreach line $lines {
  if {[regexp {^\s*cell\s*\(} $line]} {
    puts $out "  lu_table_template(input_transition_constraint) \{"
    puts $out "    variable_1 : constrained_pin_transition;"
    puts $out "    index_1(\"[join $transitions {, }]\");"
    puts $out "  \}"
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set check ""
  }
  if {[regexp {^\s*timing\s*\(} $line]} {
    set check ""
  }
  regexp {timing_type\s*:\s*(setup_rising|hold_rising)} $line -> check
  if {$check ne "" && [dict exists $plain $pin] && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set line "$indent${edge}_constraint(input_transition_constraint) \{"
  } elseif {$check ne "" && [dict exists $plain $pin] && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set values {}
    foreach transition $transitions {
      if {$check eq "setup_rising"} {
        set loss [slack_loss $plain $derated $pin $transition 0]
      } else {
        set loss [tcl::mathfunc::max [slack_loss $plain $derated $pin $transition 1] \
          [slack_loss $plain $derated $pin [lindex $transitions 0] 1]]
      }
      lappend values [format %.5f [expr {$value + $loss}]]
    }
    set line "${indent}values(\"[join $values {, }]\");"
    incr shifted
  }
  puts $out $line
}
close $out
utl::info FLW 934 "views: $shifted setup and hold arcs of [llength $inputs] inputs moved by the derates and input transition"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

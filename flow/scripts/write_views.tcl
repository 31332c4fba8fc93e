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

# A timing view of the lane is timed with the slew that the H-tree's tap
# gives its clock pin, since the lane's root buffers take 0.29 ps of delay
# for each ps of it at SS.
if {[info exists ::env(CLOCK_PIN_TRANSITION)]} {
  set_input_transition [dict get $::env(CLOCK_PIN_TRANSITION) $corner] [get_ports clk]
}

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

# clock latency
# The level above balances its own registers against this level's, so their
# arrivals and the clock tree paths are written beside the view, from the
# clock pin without the derates. Registers are
# flops, with a hardened block's own counted through its clock pin; the tree
# paths run to every clock sink, a hardened block's own sinks included.
set clock [get_clocks clk]
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
proc sink_arrival {pin key} {
  set time [get_property $pin $key]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    utl::error FLW 938 "views: no clock arrival at [get_full_name $pin]"
  }
  return $time
}
proc block_latency {cell corner} {
  set path $::env(LANE_VIEWS)/[get_property $cell ref_name]_$corner.clock
  if {![file exists $path]} {
    utl::error FLW 944 "views: no clock latency of [get_full_name $cell] at $corner ($path)"
  }
  set file [open $path]
  set figures [read $file]
  close $file
  foreach field {corner registers register_mean earliest latest tree_min_rise tree_min_fall tree_max_rise tree_max_fall} {
    if {![dict exists $figures $field]} {
      utl::error FLW 945 "views: $path has no $field"
    }
  }
  if {[dict get $figures corner] ne $corner} {
    utl::error FLW 946 "views: $path is for [dict get $figures corner], not $corner"
  }
  return $figures
}

set registers 0
set register_sum 0.0
set earliest {}
set latest {}
set sink_paths {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set rise_early [sink_arrival $pin arrival_min_rise]
  set rise_late [sink_arrival $pin arrival_max_rise]
  set fall_early [expr {[sink_arrival $pin arrival_min_fall] - $fall_edge}]
  set fall_late [expr {[sink_arrival $pin arrival_max_fall] - $fall_edge}]
  # the tree paths are written for a tree that does not invert
  if {abs($fall_late - $rise_late) > $fall_edge / 2} {
    utl::error FLW 947 "views: clk reaches [get_full_name $pin] inverted"
  }
  set block {tree_min_rise 0 tree_min_fall 0 tree_max_rise 0 tree_max_fall 0}
  if {[get_property $cell is_macro] && ![get_property $cell is_memory]} {
    set block [block_latency $cell $corner]
    incr registers [dict get $block registers]
    set register_sum [expr {$register_sum + [dict get $block registers] * ($rise_late + [dict get $block register_mean])}]
    lappend earliest [expr {$rise_late + [dict get $block earliest]}]
    lappend latest [expr {$rise_late + [dict get $block latest]}]
  } elseif {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
    incr registers
    set register_sum [expr {$register_sum + $rise_late}]
    lappend earliest $rise_late
    lappend latest $rise_late
  }
  dict lappend sink_paths tree_min_rise [expr {$rise_early + [dict get $block tree_min_rise]}]
  dict lappend sink_paths tree_min_fall [expr {$fall_early + [dict get $block tree_min_fall]}]
  dict lappend sink_paths tree_max_rise [expr {$rise_late + [dict get $block tree_max_rise]}]
  dict lappend sink_paths tree_max_fall [expr {$fall_late + [dict get $block tree_max_fall]}]
}
if {$registers == 0} {
  utl::error FLW 939 "views: clk reaches no register"
}
set tree_paths {}
foreach {field bound} {tree_min_rise min tree_min_fall min tree_max_rise max tree_max_fall max} {
  dict set tree_paths $field [tcl::mathfunc::$bound {*}[dict get $sink_paths $field]]
}
set latency [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $latency [list corner $corner registers $registers \
  register_mean [format %.2f [expr {$register_sum / $registers}]] \
  earliest [format %.2f [tcl::mathfunc::min {*}$earliest]] latest [format %.2f [tcl::mathfunc::max {*}$latest]] \
  {*}[dict map {field time} $tree_paths {format %.2f $time}]]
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
set tree ""
set shifted 0
set rewritten {}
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
    set tree ""
  }
  regexp {timing_type\s*:\s*(setup_rising|hold_rising)} $line -> check
  # write_timing_model picks the earliest and latest sink with a hardened
  # block's own tree counted, but writes only the arrival at the block's
  # pin, so the tree paths of clk are replaced by those found above where
  # they differ
  regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> tree
  if {$pin eq "clk" && $tree ne ""} {
    regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> tree_edge
    if {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      set field tree_${tree}_$tree_edge
      set time [dict get $tree_paths $field]
      lappend rewritten [format "%s %.2f (was %.2f)" $field $time $value]
      if {abs($time - $value) > 0.005} {
        set line [format {%svalues("%.5f");} $indent $time]
      }
    }
  }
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
if {[llength $rewritten] != 4} {
  utl::error FLW 948 "views: [llength $rewritten] clock tree path values of clk in $view, not 4"
}
utl::info FLW 949 "views: clk tree paths [join $rewritten {, }]"
utl::info FLW 934 "views: $shifted setup and hold arcs of [llength $inputs] inputs moved by the derates and input transition"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

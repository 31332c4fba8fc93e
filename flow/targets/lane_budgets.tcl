# each lane pin group against its share of the period in flat timing, at one
# corner (CORNER) in one mode (MODE)
set check lane_budgets
source [file dirname [info script]]/flat_load.tcl

proc fail {reason} {
  puts "lane_budgets FAIL: $reason"
  exit 1
}
if {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics"
}

# budgets and uncertainties from the lane's sign-off configuration
proc toml_value {text} {
  if {[regexp {^\[(.*)\]$} $text -> items]} {
    set values {}
    foreach item [split $items ","] {
      set item [string trim $item]
      if {$item ne ""} {
        lappend values [toml_value $item]
      }
    }
    return $values
  }
  if {[regexp {^"([^"]*)"$} $text -> word]} {
    return $word
  }
  if {[string is double -strict $text]} {
    return $text
  }
  error "not a string, number or list"
}

# every [[TABLE]] of a file as a dict; a line of one that can't be read fails
proc toml_tables {file table} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set tables {}
  set current ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string index $line 0] eq "\["} {
      if {$current ne ""} {
        lappend tables [lindex $current 1]
      }
      set current [expr {$line eq "\[\[$table\]\]" ? [list $table {}] : ""}]
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key text] || [catch {toml_value $text} value]} {
      fail "unparsed line in $file: $line"
    }
    lset current 1 [dict replace [lindex $current 1] $key $value]
  }
  if {$current ne ""} {
    lappend tables [lindex $current 1]
  }
  return $tables
}

set config $::env(LANE_CONFIG)
set channel [open $config]
set text [read $channel]
close $channel
if {![regexp -line {^include\s*=\s*"([^"]+)"} $text -> limits]} {
  fail "$config names no limits file"
}

# the first table that names clk in this mode and gives an uncertainty binds
set hold_uncertainty ""
foreach table [toml_tables $limits timing.clock] {
  set names [dict get $table name]
  if {("clk" in $names || "*" in $names) && [dict exists $table uncertainty_ns] &&
      (![dict exists $table modes] || $mode in [dict get $table modes])} {
    lassign [dict get $table uncertainty_ns] hold setup
    set hold_uncertainty [expr {$hold * 1000.0}]
    set setup_uncertainty [expr {$setup * 1000.0}]
    break
  }
}
if {$hold_uncertainty eq ""} {
  fail "$limits gives clk no uncertainty in $mode"
}

set groups {}
foreach table [toml_tables $config timing.port] {
  if {[dict exists $table modes] && $mode ni [dict get $table modes]} {
    continue
  }
  foreach pattern [dict get $table name] {
    # the chains carry data across the boundary only in shift, the
    # functional pins only in func
    if {[string match scan_* $pattern] != ($mode eq "shift") || $pattern eq "*"} {
      continue
    }
    dict set groups $pattern $table
  }
}
if {![dict size $groups]} {
  fail "$config budgets no lane port in $mode"
}

# Budgets count from the mean clock arrival at each lane's registers, as the
# lane's at_mean_arrival does, each register taken midway between its early
# and late arrival. The bank macros are no port registers and are left out.
foreach lane $lanes {
  dict set clock_sum $lane 0.0
  dict set clock_count $lane 0
}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(u_lane\d)/} [get_full_name $pin] -> lane] || $lane ni $lanes} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set clock_sum $lane [expr {[dict get $clock_sum $lane] + ($late + $early) / 2}]
  dict incr clock_count $lane
}
set period [get_property [get_clocks clk] period]
puts [format "lane_budgets %s %s: clk %.1f ps, uncertainty %.1f ps setup and %.1f ps hold" \
  $mode $corner $period $setup_uncertainty $hold_uncertainty]
foreach lane $lanes {
  if {[dict get $clock_count $lane] == 0} {
    fail "$lane has no clocked register"
  }
  dict set reference $lane [expr {[dict get $clock_sum $lane] / [dict get $clock_count $lane]}]
  puts [format "reference %s: %.1f ps, mean clock arrival at %d registers" $lane \
    [dict get $reference $lane] [dict get $clock_count $lane]]
}

# leaf pins of one direction on a net
proc leaf_pins {net direction} {
  set found {}
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      if {![get_property $pin is_hierarchical]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc top_ports {net direction} {
  if {![llength $net]} {
    return {}
  }
  return [get_ports -quiet -of_objects $net -filter "direction == $direction"]
}

# finite arrivals of both edges at the pins, latest (max) or earliest (min)
proc arrivals {pins side} {
  set times {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend times $time
      }
    }
  }
  return $times
}

# The timer keeps no arrival at a hierarchical pin, so a lane pin is read at
# the leaf pins on either side of it: the latest arrival at the receiving
# cells for setup, the earliest at the driver for hold. The wire across the
# boundary therefore counts against the budget both ways.
proc pin_arrivals {lane pin} {
  set port [string range [get_full_name $pin] [string length $lane/] end]
  set inside [get_nets -quiet $lane/$port]
  if {[llength $inside] != 1} {
    fail "no net $lane/$port inside the lane"
  }
  set outside [get_nets -quiet -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    set receivers [leaf_pins $inside input]
    set drivers [concat [leaf_pins $outside output] [top_ports $outside input]]
  } else {
    set receivers [concat [leaf_pins $outside input] [top_ports $outside output]]
    set drivers [leaf_pins $inside output]
  }
  set late [arrivals $receivers max]
  set early [arrivals $drivers min]
  if {![llength $late] || ![llength $early]} {
    return {}
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

# A pin whose only driver is a tie cell carries a constant and has no path,
# like each lane's sts_flags[3]; any other pin without an arrival fails.
proc tied {lane pin} {
  set port [string range [get_full_name $pin] [string length $lane/] end]
  if {[get_property $pin direction] eq "output"} {
    set drivers [leaf_pins [get_nets -quiet $lane/$port] output]
  } else {
    set outside [get_nets -quiet -of_objects $pin]
    if {[llength [top_ports $outside input]]} {
      return 0
    }
    set drivers [leaf_pins $outside output]
  }
  if {![llength $drivers]} {
    return 0
  }
  foreach driver $drivers {
    if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
  }
  return 1
}

proc path_slack {pins side} {
  set path [lindex [find_timing_paths -path_delay $side -through $pins] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f [expr {round($value * 10) / 10.0}]]}]
}

set columns "%-8s %-10s %-3s %6s %9s %7s %7s %7s %7s %12s %11s"
puts [format $columns lane group dir band pins late early setup hold budget_setup budget_hold]
set failures {}
set worst {}
foreach lane $lanes {
  set clock [dict get $reference $lane]
  dict for {pattern table} $groups {
    set pins [get_pins -quiet $lane/$pattern]
    if {![llength $pins]} {
      fail "$lane has no pin $pattern"
    }
    set direction [lsort -unique [lmap pin $pins {get_property $pin direction}]]
    if {$direction ni {input output}} {
      fail "$lane/$pattern is not a group of inputs or of outputs"
    }
    set key [dict get {input input_pct output output_pct} $direction]
    if {![dict exists $table $key]} {
      fail "$config gives $pattern no $key"
    }
    lassign [dict get $table $key] low high
    set low [expr {$low * $period / 100.0}]
    set high [expr {$high * $period / 100.0}]

    # the band's share of an input ends at the lane pin; the lane's share of
    # an output ends at the pin one period later, less the band's share
    if {$direction eq "input"} {
      set latest [expr {$clock + $high}]
      set earliest [expr {$clock + $low}]
    } else {
      set latest [expr {$clock + $period - $high - $setup_uncertainty}]
      set earliest [expr {$clock - $low + $hold_uncertainty}]
    }

    set late ""
    set early ""
    set timed 0
    set untimed {}
    foreach pin $pins {
      set times [pin_arrivals $lane $pin]
      if {$times eq ""} {
        if {![tied $lane $pin]} {
          lappend untimed [get_full_name $pin]
        }
        continue
      }
      incr timed
      lassign $times pin_late pin_early
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
      }
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
    }
    set setup [path_slack $pins max]
    set hold [path_slack $pins min]

    set budget_setup ""
    set budget_hold ""
    if {$timed} {
      set budget_setup [expr {$latest - $late}]
      set budget_hold [expr {$early - $earliest}]
      set late [expr {$late - $clock}]
      set early [expr {$early - $clock}]
    }
    puts [format $columns $lane $pattern [dict get {input in output out} $direction] [figure $high] \
      "$timed/[llength $pins]" [figure $late] [figure $early] [figure $setup] [figure $hold] \
      [figure $budget_setup] [figure $budget_hold]]

    foreach name $untimed {
      lappend failures "$name has no arrival, and no tie cell drives it"
    }
    if {!$timed || $setup eq "" || $hold eq ""} {
      lappend failures "$lane $pattern has no timed path"
      continue
    }
    foreach {name value} [list "budget setup" $budget_setup "budget hold" $budget_hold \
                            "flat setup" $setup "flat hold" $hold] {
      if {![dict exists $worst $name] || $value < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $value "$lane $pattern"]
      }
      if {$value < 0.0} {
        lappend failures [format "%s %s %s %.1f ps" $lane $pattern $name $value]
      }
    }
  }
}

set words {}
dict for {name entry} $worst {
  lassign $entry value place
  lappend words [format "%s %.1f ps (%s)" $name $value $place]
}
set figures [join $words ", "]
puts "lane_budgets $mode $corner: $figures"
if {[llength $failures]} {
  foreach failure $failures {
    puts "lane_budgets miss: $failure"
  }
  puts "lane_budgets FAIL; pending row: lane_budgets_${mode}_[string tolower $tag]  $figures"
  exit 1
}
puts "lane_budgets PASS in $mode at $corner"

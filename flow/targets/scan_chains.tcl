# Walks each scan chain of a database against the stitch script's report
# (SCAN_REPORT), and writes the chain table (index, flops, inversion), the
# netlist and a model of each clock gate used, for the shift simulation. At
# the top a lane's chain counts as its row of LANE_CHAINS.
read_db $::env(ODB)
set block [ord::get_db_block]

set reported {}
set file [open $::env(SCAN_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)$} $line -> index length]} {
    dict set reported $index $length
  }
}
close $file

set lane_chains {}
if {[info exists ::env(LANE_CHAINS)]} {
  set file [open $::env(LANE_CHAINS)]
  foreach {index length invert} [read $file] {
    dict set lane_chains $index [list $length $invert]
  }
  close $file
}

# the next stage after a net: {kind next_net flops inverted lane_pin}
# Each SDFH has only QN, so every flop inverts the data, as does an inverter.
proc next_stage {net} {
  global lane_chains
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list end [$bterm getName] 0 0 ""]
    }
  }
  set repeaters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list next [[$inst findITerm QN] getNet] 1 1 ""]
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [list next [[$inst findITerm Q] getNet] 0 0 ""]
    }
    if {$master eq "vpu_lane" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      if {![dict exists $lane_chains $index]} {
        return [list broken "[$inst getName]/$pin has no lane chain" 0 0 ""]
      }
      lassign [dict get $lane_chains $index] length invert
      set output [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$output eq "NULL"} {
        return [list broken "[$inst getName]/scan_out\[$index\] drives nothing" $length $invert [$inst getName]/$pin]
      }
      return [list next $output $length $invert [$inst getName]/$pin]
    }
    if {[regexp {^(BUF|INV|CKINV)} $master -> kind] && $pin eq "A"} {
      lappend repeaters [list [[$inst findITerm Y] getNet] [expr {$kind ne "BUF"}]]
    }
  }
  # a repeater's output may carry both the chain and functional loads
  foreach entry $repeaters {
    lassign $entry output invert
    if {$output eq "NULL"} {
      continue
    }
    lassign [next_stage $output] kind found flops turned lane
    if {$kind ne "broken"} {
      return [list $kind $found $flops [expr {$turned ^ $invert}] $lane]
    }
  }
  return [list broken "net [$net getName] reaches no scan input" 0 0 ""]
}

set scan_flops 0
set lanes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  if {$master eq "vpu_lane"} {
    incr lanes
  }
}

set rows {}
set broken 0
set own 0
set lane_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set invert 0
  set kind broken
  set end "scan_in\[$index\] has no net"
  set steps 0
  set before $own
  while {$net ne "NULL" && $steps <= $scan_flops + 100} {
    lassign [next_stage $net] kind found flops turned lane
    set length [expr {$length + $flops}]
    set invert [expr {$invert ^ $turned}]
    if {$lane eq ""} {
      incr own $flops
    } else {
      lappend lane_pins $lane
    }
    if {$kind ne "next"} {
      set end $found
      break
    }
    set net $found
    set kind broken
    set end "a NULL net"
    incr steps
  }
  if {$kind ne "end" || $end ne "scan_out\[$index\]"} {
    puts "scan_in\[$index\]: broken after $length flops ($end)"
    incr broken
    continue
  }
  set stitched [expr {$own - $before}]
  set expected [expr {[dict exists $reported $index] ? [dict get $reported $index] : 0}]
  puts "scan_in\[$index\] to $end: $length flops, $stitched of this level ($expected reported), inverted $invert"
  if {$stitched != $expected} {
    incr broken
  }
  lappend rows [list $index $length $invert]
}
set lane_expected [expr {$lanes * [dict size $lane_chains]}]
set lane_seen [llength [lsort -unique $lane_pins]]
puts "scan flops $scan_flops, $own of them in [llength $rows] chains, $broken broken or unlike the report"
if {$lanes > 0} {
  puts "lane chains passed [llength $lane_pins], distinct $lane_seen, expected $lane_expected"
}

set file [open $::env(CHAINS) w]
foreach row [lsort -integer -index 0 $rows] {
  puts $file $row
}
close $file

set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict set gates $master 1
  }
}
set file [open $::env(GATE_MODELS) w]
# guarded, since the top's and the lane's models are compiled together
foreach master [dict keys $gates] {
  puts $file "`ifndef MODEL_$master"
  puts $file "`define MODEL_$master"
  puts $file "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $file "  reg enable;"
  puts $file "  always @* if (!CLK) enable = ENA | SE;"
  puts $file "  assign GCLK = CLK & enable;"
  puts $file "endmodule"
  puts $file "`endif"
}
close $file

# taps and fill have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    dict set physical [$master getName] 1
  }
}

# Verilator rejects an instance that shares its name with a net, as the
# clock scripts' buffers and their output nets do
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)

if {$broken > 0 || $own != $scan_flops || [llength $rows] == 0 ||
    [llength $lane_pins] != $lane_expected || $lane_seen != $lane_expected} {
  puts "scan chains FAIL: not every scan flop lies on a chain from scan_in to scan_out"
  exit 1
}

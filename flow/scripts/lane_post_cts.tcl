# channels open and placed cells free again
foreach blockage $::channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $::held_cells {
  $inst setPlacementStatus PLACED
}

# clock gates upsized
# The builder keeps the synthesised ICGx2 gates, which drove their gated
# trees' root nets (up to 29 fF) with 192 ps of slew at SS. The buffer behind
# took 102 ps, the gated registers came 95 ps after the ungated ones (port
# skew 80.8 ps against 55.6), and 13 registers driven by a gate directly saw
# 160 ps of clock slew at TT against 60 (run lane-route-3). ICGx8DC drives
# 23 fF with 37 ps of slew where ICGx2 gives 136; detailed placement in
# post_cts.tcl legalises the larger cells.
set gate_master [[ord::get_db] findMaster $::env(LANE_CLOCK_GATE)]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx2_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "clock gates upsized to $::env(LANE_CLOCK_GATE): $upsized"

# bank clock pins back on the register tree
# The banks join the ungated tree net whose driver switches closest to
# BANK_CLOCK_LEAD ahead of the mean flop clock arrival.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop*" [$path tag]]} {
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

sta::worst_slack_cmd max
set flop_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend flop_arrivals $arrival
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set target [expr {$flop_mean - $::env(BANK_CLOCK_LEAD) * 1e-12}]

# one buffer for each pair of banks, in the channel that their clock pins face
# The four clock pins of a pair load a tree net with about 100 fF, which
# would slow it by 200 ps at the end of its wire.
set groups {}
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set channel [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
  dict lappend groups $channel [list $inst_name $pin_name [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bank_buffers {}
dict for {channel pins} $groups {
  set name bank_clkbuf_$channel
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block bank_clk_$channel]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    lassign $pin inst_name pin_name y
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
  }
  $buffer setLocation [expr {$channel * $dbu - [[$buffer getMaster] getWidth] / 2}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend bank_buffers $buffer
}
global_connect

# ungated tree nets: driven by a buffer whose input traces back to the port
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc bank_arrival {} {
  set total 0
  foreach entry $::bank_clock_pins {
    lassign $entry inst_name pin_name
    set total [expr {$total + [clock_arrival [get_pins $inst_name/$pin_name]]}]
  }
  return [expr {$total / [llength $::bank_clock_pins]}]
}

# Each ungated net that switches up to 60 ps before the target is tried in
# turn, and the one that brings the banks nearest the target is kept.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTerms] ne "" || ![ungated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {$arrival ne "" && $arrival < $target && $arrival > $target - 60e-12} {
    lappend candidates $net
  }
}
set best ""
set best_error 1e30
foreach net $candidates {
  foreach buffer $bank_buffers {
    [$buffer findITerm A] connect $net
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set error [expr {abs([bank_arrival] - $target)}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
  foreach buffer $bank_buffers {
    [$buffer findITerm A] disconnect
  }
}
if {$best eq "" || $best_error > 15e-12} {
  utl::error FLW 913 "no ungated clock net brings the banks within 15 ps of [expr {$target * 1e12}] ps"
}
foreach buffer $bank_buffers {
  [$buffer findITerm A] connect $best
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "bank clock buffers on %s of %d candidates; mean flop arrival %.1f ps, banks %.1f ps" \
  [$best getName] [llength $candidates] [expr {$flop_mean * 1e12}] [expr {[bank_arrival] * 1e12}]]

source $::env(FLOW_SCRIPTS)/post_cts.tcl

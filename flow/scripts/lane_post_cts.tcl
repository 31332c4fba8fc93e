# channels open and placed cells free again
foreach blockage $::channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $::held_cells {
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_branches.tcl

# branches balanced
# The builder pads the branches with delay buffers from its own estimate of
# each gated tree, and it missed by up to 70 ps: the xi gate's registers were
# clocked at 160 ps and the ungated ones, behind six delay buffers, at up to
# 233 ps (trial cts-trial-1). Its buffers come out, and each branch (a clock
# gate, or a head buffer of ungated registers) gets a chain of buffers ahead
# of it until the mean clock arrival at its registers lies within half a
# buffer of the latest branch's. The buffers are of the tree's cell family,
# so the match holds at every corner.

# The lane's clock pin is driven by an H-tree tap (BUFx12f) at the top, not
# by the flow's port driver (BUFx4), which slowed the root net and put the
# branches up to 60 ps later, and unevenly. The branches are timed with the
# tap's driver, and the SDC read after the bank buffers restores the flow's.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
estimate_parasitics -placement
puts "the builder's delay buffers taken out: [llength $delay_buffers]"

set port_net [[$block findBTerm clk] getNet]
set ::branch_pins [lmap branch [clock_branches $port_net] {lrange $branch 0 1}]

# one buffer a round on each branch still early by more than half a buffer
proc branch_means {} {
  sta::worst_slack_cmd max
  return [lmap branch $::branch_pins {mean_arrival [lindex $branch 1]}]
}
set means [branch_means]
set target [tcl::mathfunc::max {*}$means]
set listed {}
foreach branch $::branch_pins mean $means {
  lappend listed [list [format %.1f [expr {$mean * 1e12}]] [[[lindex $branch 0] getInst] getName] [llength [lindex $branch 1]]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $listed] 0 7] {
  puts "branch before balance: $entry"
}
set step 15e-12
set inserted 0
set taken_out 0
set settled {}
for {set round 1} {$round <= 8} {incr round} {
  set delayed {}
  set index 0
  foreach branch $::branch_pins mean $means {
    if {$target - $mean < $step / 2 || $index in $settled} {
      incr index
      continue
    }
    set iterm [lindex $branch 0]
    set location [[$iterm getInst] getLocation]
    set name branch_delay_$inserted
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $::env(LANE_DELAY_CELL) \
      -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]]]
    foreach pin {A Y} {
      [[$buffer findITerm $pin] getNet] setSigType CLOCK
    }
    lset ::branch_pins $index 0 [$buffer findITerm A]
    lappend delayed [list $index [$buffer getName] $iterm]
    incr inserted
    incr index
  }
  if {[llength $delayed] == 0} {
    break
  }
  estimate_parasitics -placement
  set previous $means
  set means [branch_means]
  set gained 0.0
  set count 0
  foreach old $previous new $means {
    if {$new - $old > 1e-12} {
      set gained [expr {$gained + $new - $old}]
      incr count
    }
  }
  if {$count > 0} {
    set step [expr {$gained / $count}]
  }

  # A buffer on a slow clock edge adds up to 27 ps, against 19 on the
  # average branch. One that left its branch further from the target than
  # before comes out again, and the branch stays as it was.
  set removed {}
  foreach record $delayed {
    lassign $record index name iterm
    if {[lindex $means $index] - $target > $target - [lindex $previous $index]} {
      lappend removed $name
      lset ::branch_pins $index 0 $iterm
      lappend settled $index
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
    set means [branch_means]
    incr taken_out [llength $removed]
  }
  puts [format "branch balance round %d: %d buffers added, %d taken out again, %.1f ps a buffer, target %.1f ps" \
    $round [llength $delayed] [llength $removed] [expr {$step * 1e12}] [expr {$target * 1e12}]]
}
set means [branch_means]
puts [format "branches balanced with %d buffers: means %.1f to %.1f ps" [expr {$inserted - $taken_out}] \
  [expr {[tcl::mathfunc::min {*}$means] * 1e12}] [expr {[tcl::mathfunc::max {*}$means] * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# bank clock pins back on the tree
# The banks take a branch of their own from the clock port, delayed like the
# others until it switches BANK_CLOCK_LEAD ahead of the mean flop clock
# arrival. With the builder's delay buffers gone, no tree net switched close
# enough to that time to take them (FLW-0913, run lane-clock-1).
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
# The four clock gates of a pair load a tree net with about 25 fF, and each
# gate stands beside its own pin, whose 25 fF it drives alone.
set groups {}
foreach entry $::bank_clock_pins {
  lassign $entry gate_name inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set channel [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
  dict lappend groups $channel [list $gate_name [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bank_buffers {}
dict for {channel gates} $groups {
  set name bank_clkbuf_$channel
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block bank_clk_$channel]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set total 0
  foreach entry $gates {
    lassign $entry gate_name y
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $net
    $gate setLocation [expr {$channel * $dbu - [[$gate getMaster] getWidth] / 2}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr total [expr {int($y)}]
  }
  $buffer setLocation [expr {$channel * $dbu - [[$buffer getMaster] getWidth] / 2}] [expr {$total / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  lappend bank_buffers $buffer
}
global_connect

proc bank_arrival {} {
  sta::worst_slack_cmd max
  set total 0
  foreach entry $::bank_clock_pins {
    lassign $entry gate_name inst_name pin_name
    set total [expr {$total + [clock_arrival [get_pins $inst_name/$pin_name]]}]
  }
  return [expr {$total / [llength $::bank_clock_pins]}]
}

# The bank buffers hang on a root of their own beside the clock pin, like
# the spread buffers, and its delays stand beside it. A delay that drove the
# long wire to the bank buffers itself took about 90 ps at SS, too coarse a
# step for the clock repair round, which then left the banks 118 ps ahead of
# the registers (first attempt of run lane-clock-5).
set bank_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_SPREAD_CELL)] bank_clock_root]
set bank_root_net [odb::dbNet_create $block bank_clock_root_net]
$bank_root_net setSigType CLOCK
[$bank_root findITerm Y] connect $bank_root_net
foreach buffer $bank_buffers {
  [$buffer findITerm A] connect $bank_root_net
}
[$bank_root findITerm A] connect $port_net
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_bottom [[$block getCoreArea] yMin]
$bank_root setLocation [expr {$pin_x - [[$bank_root getMaster] getWidth] / 2}] $core_bottom
$bank_root setPlacementStatus PLACED
global_connect
set loads [list [get_pins bank_clock_root/A]]
set location [list [expr {double($pin_x) / $dbu}] [expr {double($core_bottom) / $dbu + 1.0}]]
estimate_parasitics -placement
set bank_delays 0
for {set round 1} {$round <= 16} {incr round} {
  if {$target - [bank_arrival] < $step / 2} {
    break
  }
  set name bank_delay_$bank_delays
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $::env(LANE_DELAY_CELL) \
    -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net]]]
  foreach pin {A Y} {
    [[$buffer findITerm $pin] getNet] setSigType CLOCK
  }
  set loads [list [get_pins "[$buffer getName]/A"]]
  incr bank_delays
  estimate_parasitics -placement
}
set error [expr {[bank_arrival] - $target}]
if {abs($error) > 15e-12} {
  utl::error FLW 913 "the banks' branch ends [expr {$error * 1e12}] ps from its target of [expr {$target * 1e12}] ps"
}
puts [format "bank clock buffers behind %d delay buffers; mean flop arrival %.1f ps, banks %.1f ps" \
  $bank_delays [expr {$flop_mean * 1e12}] [expr {[bank_arrival] * 1e12}]]

source $::env(FLOW_SCRIPTS)/post_cts.tcl

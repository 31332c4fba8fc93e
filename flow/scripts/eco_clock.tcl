# clock repair on the routed lane
# Reads 5_2_route.odb with the parasitics of eco_extract.tcl and writes
# 5_4_eco_clock.odb and its parasitics, which eco_repair.tcl reads. The tree
# stage stays as it is, so the views that the top is built on keep their
# latency. Only buffers are added, each a copy of a tree buffer on that
# buffer's own input net, and a copy takes over the loads that sit far from
# the original.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

if {!$::env(ECO_REPAIR)} {
  puts "eco: repair is off; the clock tree stays as routed"
  exit
}

source $::env(FLOW_SCRIPTS)/clock_branches.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl

proc register_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc report_clocks {title} {
  global dbu
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [register_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name [$pin instance]] $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0
  foreach register $::port_registers {
    if {[dict exists $arrivals $register]} {
      set worst [expr {max($worst, abs([dict get $arrivals $register] - $mean))}]
    }
  }
  set slowest 0
  foreach pin [register_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  puts [format "eco: %s: mean clock arrival %.1f ps, port registers within %.1f ps of it, clock pin slew up to %.1f ps at SS" \
    $title [expr {$mean * 1e12}] [expr {$worst * 1e12}] $slowest]
  return $arrivals
}

# port registers: start or end a path at a data port
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set port_registers [dict keys $port_registers]
set arrivals [report_clocks "before"]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# copies of clock buffers
# A copy has the original's master, hangs on the original's input net and
# stands midway between that net's driver and the loads that it takes, so
# that both of its wires are short.
global_route -start_incremental
set copies {}
set changed_nets {}
proc split_clock_net {net loads} {
  global block copies changed_nets
  set driver [[branch_driver $net] getInst]
  set input [$driver findITerm A]
  set input_net [$input getNet]
  set index [llength $copies]
  set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_buffer_$index]
  set copy_net [odb::dbNet_create $block eco_clock_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [center $iterm] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [center [branch_driver $input_net]] source_x source_y
  $copy setLocation [expr {int(($x + $source_x) / 2)}] [expr {int(($y + $source_y) / 2)}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  lappend changed_nets $net $input_net $copy_net
  puts "eco: [$copy getName] copies [$driver getName] on [$input_net getName] and takes [llength $loads] loads of [$net getName]"
}

# branches balanced again on the extracted wires
# The tree stage balances its branches on wires estimated from placement,
# and routing moves them unevenly. Each branch now gives up delay buffers
# from its chain or gains more, one buffer for each step of ECO_BRANCH_STEP
# ps that it lies from the registers' mean arrival at SS. Balancing to the
# latest branch instead raised the registers' mean by 35 ps and left the
# banks 109 ps ahead, since their macro pins were not taken for sinks (run
# lane-clock-4).
sta::worst_slack_cmd max
set port_net [[$block findBTerm clk] getNet]
set step [expr {$::env(ECO_BRANCH_STEP) * 1e-12}]
set branches {}
set bank_pins {}
foreach branch [clock_branches $port_net] {
  lassign $branch iterm sinks banks
  lappend branches [list $iterm [branch_chain $iterm] [mean_arrival $sinks] $banks $sinks]
  if {$banks} {
    lappend bank_pins {*}$sinks
  }
}

# The banks aim BANK_CLOCK_LEAD ahead of the registers' mean at SS. Their
# chain of BUFx2 keeps about 0.6 of the lead at FF, and the lane's hold
# repair at FF covers their inputs. Kept at 40 ps at FF, the lead read
# 88 ps at SS, and the skew across both levels, which counts the banks,
# 142 ps against 100 (run top-clock-2).

# Buffers are taken out and put in on the database itself, since the
# resizer's commands stopped in the incremental global route (GRT-0703).
set removed 0
set added 0
set delay_master [[ord::get_db] findMaster $::env(LANE_DELAY_CELL)]
foreach branch $branches {
  lassign $branch iterm chain branch_mean banks sinks
  set lead [expr {$banks ? $::env(BANK_CLOCK_LEAD) * 1e-12 : 0.0}]
  set count [expr {int(round(($branch_mean + $lead - $mean) / $step))}]
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {![$load isOutputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    lappend changed_nets $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  if {$count >= 0} {
    continue
  }
  set load $iterm
  if {[llength $chain] > 0} {
    set load [[lindex $chain 0] findITerm A]
  }
  lassign [[$load getInst] getLocation] x y
  for {set i 0} {$i < -$count} {incr i} {
    set input [$load getNet]
    set buffer [odb::dbInst_create $block $delay_master eco_branch_delay_$added]
    set net [odb::dbNet_create $block eco_branch_delay_net_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $load disconnect
    $load connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend copies $buffer
    lappend changed_nets $input $net
    set load [$buffer findITerm A]
    incr added
  }
}
global_connect
puts [format "eco: %d branches (%d of banks) balanced to %.1f ps: %d delay buffers taken out, %d added" \
  [llength $branches] [llength [lsearch -all -index 3 $branches 1]] [expr {$mean * 1e12}] $removed $added]

# late port registers
# Port budgets count from the mean clock arrival, and a port register may
# lie at most 5% of the period from it. The registers past ECO_PORT_SKEW
# are found, and the buffers that drive their leaf nets are moved to a copy
# of the buffer above them. In lane-route-4 these were two leaf buffers 62 um
# from the branch buffer that drives them, whose long net reaches them with
# 184 ps of slew at TT.
set late_leaves {}
foreach pin [register_pins] {
  set register [get_full_name [$pin instance]]
  if {$register in $port_registers && abs([dict get $arrivals $register] - $mean) > $::env(ECO_PORT_SKEW) * 1e-12} {
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    set leaf_driver [branch_driver $leaf]
    dict set late_leaves [[[[$leaf_driver getInst] findITerm A] getNet] getName] [$leaf_driver getInst] 1
  }
}
dict for {branch leaf_drivers} $late_leaves {
  split_clock_net [$block findNet $branch] [lmap inst [dict keys $leaf_drivers] {$inst findITerm A}]
}

# slow clock pins
# A register's clock pin slew comes from the long branch of its leaf net.
# The pins past ECO_CLOCK_SLEW at SS that lie beyond half the distance of
# the farthest of them go to a copy of the leaf buffer; the nearer ones
# recover once that branch is gone.
set slow_pins {}
foreach pin [register_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
dict for {name iterms} $slow_pins {
  set net [$block findNet $name]
  set source [center [branch_driver $net]]
  set farthest 0
  foreach iterm $iterms {
    set farthest [expr {max($farthest, [distance [center $iterm] $source])}]
  }
  set far {}
  foreach iterm $iterms {
    if {[distance [center $iterm] $source] > $farthest / 2} {
      lappend far $iterm
    }
  }
  split_clock_net $net $far
}

if {$copies eq ""} {
  puts "eco: no clock net to split"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
  exit
}

# copies placed among the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $copies $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_new_cells $copies
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach copy $copies {
  lassign [$copy getLocation] x y
  puts [format "eco: %s at %.2f %.2f um" [$copy getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Only the changed nets lose their wires, and the router keeps the rest, but
# the nets around a pin at which an earlier attempt stopped the router
# (DRT-1231) lose theirs too.
foreach name [route_stop_nets] {
  lappend changed_nets [$block findNet $name]
}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
if {[drt::detailed_route_num_drvs] > 0} {
  utl::error FLW 921 "eco: [drt::detailed_route_num_drvs] router violations remain after the clock repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb

# figures after repair, on wires extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_clock.spef
}
report_clocks "after"
foreach corner {slow fast} {
  puts [format "eco: banks %.1f ps ahead of the registers' mean at %s" \
    [expr {([mean_arrival [register_pins] $corner] - [mean_arrival $bank_pins $corner]) * 1e12}] $corner]
}

# A damaged copy of a database for the project's target scripts, each of
# which must fail on it. DAMAGE names the fault:
#   hold         standard cells renamed hold* until they hold 15% of the area
#   slvt         40% of the cells moved to their SLVT twin
#   utilization  every XNOR2 and XOR2 removed, about 5% of the lane's area
#   scan         one scan flop has its scan enable tied low
#   tap          the driver of u_lane0/clk replaced by a delay cell
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set damage $::env(DAMAGE)

proc cells {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      lappend found $inst
    }
  }
  return $found
}

if {$damage eq "hold"} {
  set total 0
  foreach inst [cells] {
    set total [expr {$total + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set renamed 0
  set index 0
  foreach inst [cells] {
    if {$renamed > 0.15 * $total} {
      break
    }
    $inst rename hold_damage_$index
    incr index
    set renamed [expr {$renamed + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
} elseif {$damage eq "slvt"} {
  set all [cells]
  set limit [expr {int(0.4 * [llength $all])}]
  set swapped 0
  foreach inst $all {
    if {$swapped >= $limit} {
      break
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
} elseif {$damage eq "utilization"} {
  foreach inst [cells] {
    if {[regexp {^X(N)?OR2} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
} elseif {$damage eq "scan"} {
  set flops {}
  foreach inst [cells] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flop [lindex $flops [expr {[llength $flops] / 2}]]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_damage_tie]
  set low [odb::dbNet_create $block scan_damage_low]
  [$tie findITerm L] connect $low
  lassign [$flop getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $low
  puts "scan enable of [$flop getName] tied low"
} elseif {$damage eq "tap"} {
  set net [[[$block findInst u_lane0] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  puts "[$driver getName] ([[$driver getMaster] getName]) becomes an HB4xp67"
  # the H-tree's buffers are dont_touch on the routed top
  $driver setDoNotTouch 0
  $driver swapMaster [$db findMaster HB4xp67_ASAP7_75t_L]
} else {
  error "unknown damage $damage"
}

write_db $::env(DAMAGED_ODB)

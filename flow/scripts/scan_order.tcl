# scan order by clock net
# Chains stitched by place alone change clock branch at almost every link.
# Each link is a hold path, in shift and at the functional clock, between two
# registers whose clocks part high in the tree, so the 5% derates on the
# unshared path ask for a hold buffer on most links. Each chain therefore
# keeps its flops and its ends and is reordered so that the flops on one
# clock net (a clock gate's, or the ungated one) follow each other: nets in
# the order of their flops' mean x, and each net's flops along a serpentine
# over 10 um strips. Flops ahead of a lockup latch are on another clock and
# stay as stitched. At the top, a chain that runs on into a lane ends at the
# lane's scan input. Runs ahead of the tree builder, and rewrites the chain
# report in the stitch script's format.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the scan input of the next link on a net: a flop's SI, a lockup latch's D,
# or a buffer's A that leads on
proc next_link {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set found [next_link [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the scan input of a hardened block that a net reaches, through buffers
proc block_scan_input {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set found [block_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set reordered 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach name $ports {
  if {![regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
    continue
  }
  set bterm [$block findBTerm $name]

  # A chain that starts in a hardened block belongs to that block.
  set link [next_link [$bterm getNet]]
  if {$link eq "" || ![string match SDFH* [[[$link getInst] getMaster] getName]]} {
    continue
  }

  # the chain as stitched
  set head {}
  set flops {}
  set feed [$link getNet]
  while {$link ne ""} {
    set inst [$link getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set head [concat $head $flops]
      set flops {}
      set feed [[$inst findITerm Q] getNet]
      set output Q
    } else {
      lappend flops $inst
      set output QN
    }
    set link [next_link [[$inst findITerm $output] getNet]]
  }

  # the port or lane end of the chain, back through buffers that feed
  # nothing else
  # A buffer that also drives logic stays on the last flop's output, since
  # moving its input would change the function.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tail $out
  set lane_input [block_scan_input [[$inst findITerm $output] getNet]]
  if {$lane_input ne ""} {
    set tail $lane_input
  }
  set net [$tail getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }

  # flops by clock net, in serpentine order within each
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / (10.0 * $dbu))}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $strip [expr {$strip % 2 ? -$x : $x}] $x $inst]
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 2]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 [lsort -real -index 1 $members]]]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 3]
    }
  }

  # relink
  set previous $feed
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  set members [concat $head $order]
  puts $report "chain $index $name [$out getName] [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  incr reordered
  utl::info FLW 917 "scan: chain $index reordered by clock net, [dict size $groups] nets over [llength $order] flops"
}
close $report

# repair buffers that fed a scan input alone now drive nothing
set removed 0
set dead {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend dead [$inst getName]
  }
}
while {[llength $dead] > 0} {
  set next {}
  foreach name $dead {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      set driver [net_driver $input]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend next [[$driver getInst] getName]
      }
    }
  }
  set dead $next
}
utl::info FLW 918 "scan: $reordered chains reordered by clock net, $removed unloaded buffers removed"

# clock branches of the lane's tree, shared by the tree stage
# (lane_post_cts.tcl) and the clock repair round (eco_clock.tcl)
#
# A branch is a clock gate, or the first buffer on the way down from the
# clock port that has sinks and no gate below it: a head of ungated
# registers, or the banks' branch. The root and spread buffers of the
# distribution are always passed through. A branch's delay chain is the run
# of single-load buffers named *_delay_* between it and the net above.

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a bank port's clock gate, whose only loads are macro clock pins
proc bank_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# sinks below an instance, and whether a gate lies below it; a bank gate
# counts as part of the banks' branch
proc branch_sinks {inst} {
  set sinks {}
  set gated 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match ICG* [$master getName]] && [bank_gate [$load getInst]]} {
        lappend sinks {*}[lindex [branch_sinks [$load getInst]] 0]
      } elseif {[string match ICG* [$master getName]]} {
        set gated 1
      } elseif {[string match BUF* [$master getName]]} {
        lassign [branch_sinks [$load getInst]] more more_gated
        lappend sinks {*}$more
        set gated [expr {$gated || $more_gated}]
      } elseif {[$master isBlock] || [[$load getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  return [list $sinks $gated]
}

# every branch below a net, as {entry sinks banks}; entry is the input pin
# of the branch's first cell
proc clock_branches {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      lassign [branch_sinks $inst] sinks
      if {[llength $sinks] > 0} {
        lappend branches [list $iterm $sinks [bank_gate $inst]]
      }
      continue
    }
    if {![string match BUF* $name]} {
      continue
    }
    lassign [branch_sinks $inst] sinks gated
    if {$gated || [string match clock_root_* [$inst getName]] || [string match clock_spread_* [$inst getName]]} {
      lappend branches {*}[clock_branches [[$inst findITerm Y] getNet]]
    } elseif {[llength $sinks] > 0} {
      set banks [expr {[llength [lmap pin $sinks {
        expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? 1 : [continue]}
      }]] == [llength $sinks]}]
      lappend branches [list $iterm $sinks $banks]
    }
  }
  return $branches
}

# the delay buffers of a branch, from the net above it down to its entry
proc branch_chain {iterm} {
  set chain {}
  set inst [$iterm getInst]
  while {[string match *_delay_* [$inst getName]]} {
    lappend chain $inst
    set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$load isOutputSignal] ? [continue] : [$load getInst]}
    }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
  }
  set net [$iterm getNet]
  while {1} {
    set driver [branch_driver $net]
    if {$driver eq "" || ![string match *_delay_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
      return $chain
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The arrival is midway between the early and the late latency at one
# corner, the slow one unless named, as port budgets count it.
proc clock_arrival {pin {corner slow}} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\S+ \\(clock prop" [$path tag]]} {
        lappend arrivals [$path arrival]
      }
    }
    $paths finish
  }
  if {$arrivals eq ""} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

proc mean_arrival {pins {corner slow}} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {$arrivals eq ""} {
    utl::error FLW 955 "clock branches: no clock arrival at [llength $pins] sinks"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

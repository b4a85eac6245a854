# Port registers. The neighbours across the ring and carrier ports are balanced to the 5.1 ns insertion figure, so
# the registers on those ports are clocked late, in the plan's window, while the rest of the tree stays where the
# tree builder put it. Each leaf group of port registers gets a chain of buffers ahead of its clock pins, one stage a
# round, until its mean late arrival lies within the shortest stage of the target.

# registers within a few cells of the named ports, forward from the inputs and back from the outputs
proc port_registers {inputs outputs clock_pin_name depth} {
  set block [ord::get_db_block]
  set registers [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    foreach pattern $inputs {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend forward [$bterm getNet]
      }
    }
    foreach pattern $outputs {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend backward [$bterm getNet]
      }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next_forward {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm $clock_pin_name] ne "NULL"} {
          dict set registers [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next_forward [$other getNet]
            }
          }
        }
      }
    }
    set next_backward {}
    foreach net $backward {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm $clock_pin_name] ne "NULL"} {
          dict set registers [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
              lappend next_backward [$other getNet]
            }
          }
        }
      }
    }
    set forward [lsort -unique $next_forward]
    set backward [lsort -unique $next_backward]
  }
  return [dict values $registers]
}

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Clock pins are grouped by the net that drives them, and each group below the target gets a stage ahead of it, one
# a round. stages is a list of {master delay_ns}, longest first: each round takes the longest stage that the group
# still lacks.
proc delay_clock_pins {iterms target stages rounds prefix} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach iterm $iterms {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set added_stages 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    set next [dict create]
    set index 0
    dict for {net_name clocks} $groups {
      set arrivals [lmap clock $clocks {clock_arrival $clock}]
      set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set master ""
      foreach stage $stages {
        lassign $stage stage_master stage_delay
        if {$target - $mean >= $stage_delay} {
          set master [[ord::get_db] findMaster $stage_master]
          break
        }
      }
      if {$master eq ""} {
        dict set next $net_name $clocks
        continue
      }
      set x 0
      set y 0
      foreach clock $clocks {
        set box [$clock getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set name "${prefix}_${round}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x / [llength $clocks]}] [expr {$y / [llength $clocks]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $net_name]
      [$buffer findITerm X] connect $net
      foreach clock $clocks {
        $clock disconnect
        $clock connect $net
      }
      dict set next [$net getName] $clocks
      incr index
      incr added
    }
    set groups $next
    incr added_stages $added
    if {!$added} break
  }

  # the arrivals as they stand
  estimate_parasitics -placement
  set arrivals [lmap iterm $iterms {clock_arrival $iterm}]
  puts [format "%s: %d clock pins in %d groups, %d delay stages, late arrival %.3f to %.3f ns against %.3f" $prefix \
    [llength $iterms] [dict size $groups] $added_stages [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $target]
}

proc delay_port_registers {inputs outputs clock_pin_name target stages rounds} {
  set clocks {}
  foreach inst [port_registers $inputs $outputs $clock_pin_name 4] {
    set clock [$inst findITerm $clock_pin_name]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend clocks $clock
    }
  }
  delay_clock_pins $clocks $target $stages $rounds port_clock
}

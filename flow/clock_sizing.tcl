source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# Leaf drivers on the routed wires. The tree stage gives a stronger driver to a leaf whose slew at its register clock
# pins is over CLOCK_SLEW_TARGET at the slow corner, on estimated parasitics and with register pins only. Here the same
# rule is applied on the extracted routes, and a clock gate's clock pin counts as a register's does: a leaf net of the
# tree builder that joins clock gates only was never looked at by the tree stage. In run N22 one such net joined five
# clock gates 1.5 mm apart with 3,288 um of wire behind an sg13g2_buf_8, 0.715 ns of slew at the gates. A sized
# driver is legalized with the cells near it, and the nets of every cell that moved are routed again, as in the
# repair rounds.
set sizing_input $::env(SIZING_INPUT)
set sizing_output $::env(SIZING_OUTPUT)
read_db $result_dir/$sizing_input.odb
read_corners

# fixed trunk wires become routed wires again, as in the repair rounds (ANT-0016 otherwise)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}
read_spef -corner slow $result_dir/${sizing_output}_slow.spef
read_spef -corner fast $result_dir/${sizing_output}_fast.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
pad_masters
set block [ord::get_db_block]
set report $report_dir/$sizing_output.rpt
file delete -force $report
tee -file $report -quiet {puts "before"}
report_corners $report /dev/null

# every net of the clock tree below the clock pin, through buffers, inverters and clock gates
proc clock_tree_nets {block clock_pin} {
  set nets {}
  set pending [list [[$block findBTerm $clock_pin] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND}} continue
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set output [$inst findITerm GCLK]
      } elseif {$inputs == 1 && [llength $outputs] == 1} {
        set output [lindex $outputs 0]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

sta::worst_slack_cmd max
set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set chosen {}
set splits {}
set handle [open $report a]
foreach net [clock_tree_nets $block $::env(CLOCK_PIN)] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set gate_pin [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin]} {
      error "clock pin [$iterm getName] is not in the timing graph"
    }
    set sta_name [get_full_name $pin]
    if {!$gate_pin && ![dict exists $register_pins $sta_name]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $sta_name
    }
    if {!$gate_pin && $slew > $::env(CLOCK_SLEW_TARGET)} {
      lappend over [list $iterm $slew]
    }
  }
  if {$worst <= $::env(CLOCK_SLEW_TARGET)} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger $master]} {
    puts $handle [format "left %s %s slew %.3f ns at %s" [$inst getName] $master $worst $worst_pin]
    foreach item $over {
      lassign $item iterm slew
      lappend splits [list $iterm $net]
      puts $handle [format "split %s from %s, slew %.3f ns" [$iterm getName] [$net getName] $slew]
    }
    continue
  }
  lappend chosen [list $inst [dict get $stronger $master]]
  puts $handle [format "sized %s %s to %s, slew %.3f ns at %s" [$inst getName] $master [dict get $stronger $master] \
    $worst $worst_pin]
}
close $handle

# cells before the change, so that the routes of what moves can be dropped after it
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach item $chosen {
  lassign $item inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# A register clock pin over the target on a net whose driver is already the strongest gets a buffer of its own
# (CLOCK_SPLIT_BUFFER) beside it, and the net loses the pin: in run N24 the register port's first synchronizer stage
# hung 600 um from an sg13g2_buf_16 on a net of leaf drivers, at 0.212 ns of slew at the slow corner and 172.56 ps at
# the typical corner, where sign-off allows 150 ps. The buffer is legalized with the sized drivers.
set split_nets [dict create]
set n 0
foreach item $splits {
  lassign $item iterm net
  set register [$iterm getInst]
  incr n
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)] clkbuf_split_$n]
  set new_net [odb::dbNet_create $block clknet_split_$n]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  lappend chosen [list $buffer $::env(CLOCK_SPLIT_BUFFER)]
  dict set split_nets [$net getName] $net
  dict set split_nets [$new_net getName] $new_net
}

# The sized drivers are legalized with the cells within 10 um of them free and every other cell held, clock cells
# included, as in the repair rounds.
remove_fillers
set reach_x [dbu 10.0]
set reach_y [dbu 7.56]
set areas {}
foreach item $chosen {
  set box [[lindex $item 0] getBBox]
  lappend areas [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set sized_names [dict create]
foreach item $chosen {
  dict set sized_names [[lindex $item 0] getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $sized_names [$inst getName]]} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  set box [$inst getBBox]
  set free 0
  if {!$clock_cell} {
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        set free 1
        break
      }
    }
  }
  if {!$free} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# a net of a sized or moved cell loses its route and is routed again
set changed_cells {}
set changed_nets [dict create]
set handle [open $report a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set before [dict get $cells_before $name]
  if {$before eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend changed_cells $inst
  lassign $before master x y
  lassign [$inst getLocation] new_x new_y
  puts $handle [format "changed %s %s moved %.2f um" $name [[$inst getMaster] getName] \
    [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $split_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed_nets $name $net
}
puts $handle "cells_changed [llength $changed_cells] split_pins [llength $splits] nets_rerouted [dict size $changed_nets]"
close $handle

# the trunk nets away from the change go to the router as special nets, as in the repair rounds
set trunk [trunk_nets $block $::env(CLOCK_PIN)]
set clear [trunks_clear_of $trunk $changed_cells [dbu 1.0] 4]
set frozen [freeze_trunks $clear]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
close_sram_metal4
global_route -congestion_iterations 150 -allow_congestion

# A trunk net that lost its wire is guided as in the detour stage: at its pins on the layers below the clock layers,
# and on the clock layers inside its pins' span grown by SIZING_CORRIDOR_UM. With the global route's guides, the
# parents of the sized leaves came back with 13 segments on Metal2 and Metal3 (first run of N23).
set tech [ord::get_db_tech]
set bottom [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 0]] getRoutingLevel]
set top [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 1]] getRoutingLevel]
set access [dbu 2.0]
set corridor [dbu $::env(SIZING_CORRIDOR_UM)]
set rerouted_trunks {}
foreach net $trunk {
  if {![dict exists $changed_nets [$net getName]]} continue
  lappend rerouted_trunks $net
  $net clearGuides
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    for {set level 1} {$level < $bottom} {incr level} {
      set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
        [odb::new_Rect [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
          [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]] 0]
      $guide setIsConnectedToTerm 1
    }
  }
  for {set level $bottom} {$level <= $top} {incr level} {
    set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
      [$tech findRoutingLayer [expr {min($level + 1, $top)}]] \
      [odb::new_Rect [expr {int($x1 - $corridor)}] [expr {int($y1 - $corridor)}] \
        [expr {int($x2 + $corridor)}] [expr {int($y2 + $corridor)}]] 0]
    $guide setIsConnectedToTerm 1
  }
}
detailed_route \
  -output_drc $report_dir/${sizing_output}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

# antennas on the new routes, as in the repair rounds
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend routed_cells $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach inst $routed_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $routed_cells {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set fresh [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $fresh setIsConnectedToTerm [$guide isConnectedToTerm]
      $fresh setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
    }
  }
  detailed_route \
    -output_drc $report_dir/${sizing_output}_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  incr antenna_rounds
}
set handle [open $report a]
puts $handle "antenna_rounds $antenna_rounds"
foreach net $rerouted_trunks {
  puts $handle [format "trunk routed again %s, %d segments below %s" [$net getName] \
    [llength [low_segments $net $bottom [dbu 2.0]]] [lindex [split $::env(CLOCK_LAYERS) -] 0]]
}
close $handle

thaw_trunks $frozen
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $result_dir/$sizing_output.odb

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl
source $::env(FLOW_DIR)/antennas.tcl

# Diodes for the gates across a block edge that the stages after the route stage left without one. The route stage
# puts a diode beside each such gate (flow/antennas.tcl), but the repair rounds, the detour stage and the sizing stage
# come later: a repeater that splits a lane output net, or a hold buffer on an input port's net, is a new gate across
# the edge, and a lane input behind a new repeater is on a net with no diode. Each gate across an edge whose net has
# no diode within DIODE_REACH_UM of the diode's place gets one there. The new diodes are legalized with the cells
# within DIODE_FREE_UM of them free and every other cell held, clock cells included, as in the sizing stage: with
# every cell held, the diodes of hold buffers in the rows along the port edges went 43 to 99 um from their places
# (first try of run N25). The nets of the diodes and of every cell that moved are routed again.
set diodes_input $::env(DIODES_INPUT)
set diodes_output $::env(DIODES_OUTPUT)
read_db $result_dir/$diodes_input.odb
set reach [dbu $::env(DIODE_REACH_UM)]
set block [ord::get_db_block]
set lane_master $::env(PARTITION_MASTER)
set report $report_dir/$diodes_output.rpt
file delete -force $report

# the gates without a diode near them, kept as the route stage's points are
set missing {}
foreach point [antenna_points $lane_master] {
  lassign $point kind net x y name
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![antenna_is_diode $inst]} continue
    lassign [$inst getLocation] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  if {$best < 0 || $best > $reach} {
    lappend missing [list {*}$point $best]
  }
}

set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set added {}
set changed_nets [dict create]
set n 0
foreach item $missing {
  lassign $item kind net x y name best
  set inst [odb::dbInst_create $block $master antenna_late_[incr n]]
  [$inst findITerm A] connect $net
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 2.0])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 4.0])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added [list $inst $kind $name $x $y $best]
  dict set changed_nets [$net getName] $net
}

# the new diodes legalized with the cells near them free
remove_fillers
pad_masters
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set cells_before [$inst getName] [$inst getLocation]
  }
}
set free_x [dbu $::env(DIODE_FREE_UM)]
set free_y [dbu $::env(DIODE_FREE_UM)]
set areas {}
set new_names [dict create]
foreach item $added {
  lassign $item inst kind name x y
  dict set new_names [$inst getName] 1
  lappend areas [list [expr {$x - $free_x}] [expr {$y - $free_y}] [expr {$x + $free_x}] [expr {$y + $free_y}]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_names [$inst getName]]} continue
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

# the nets of the cells that moved lose their routes too
set moved_cells {}
dict for {name location} $cells_before {
  set inst [$block findInst $name]
  if {[$inst getLocation] eq $location} continue
  lappend moved_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

set handle [open $report w]
set far 0
foreach item $added {
  lassign $item inst kind name x y best
  lassign [$inst getLocation] new_x new_y
  set moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$moved > $reach} {
    incr far
  }
  puts $handle [format "added %s %s %s before %s moved %.1f um" [$inst getName] $kind $name \
    [expr {$best < 0 ? "none" : [format "%.1f um" [microns $best]]}] [microns $moved]]
}
puts $handle "diodes_added [llength $added] moved_beyond_reach $far cells_moved [llength $moved_cells]\
  nets_rerouted [dict size $changed_nets]"
close $handle

# the nets of the new diodes lose their routes and are routed again
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# the trunk nets away from the change go to the router as special nets, as in the repair rounds
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}
set trunk [trunk_nets $block $::env(CLOCK_PIN)]
set clear [trunks_clear_of $trunk [concat [lmap item $added {lindex $item 0}] $moved_cells] [dbu 1.0] 4]
set frozen [freeze_trunks $clear]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
close_sram_metal4
global_route -congestion_iterations 150 -allow_congestion
detailed_route \
  -output_drc $report_dir/${diodes_output}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

thaw_trunks $frozen

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what the route left: nets without a wire, and trunk nets below the clock layers (flow/node_low_trunks.tcl)
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
set low {}
foreach net [trunk_nets $block $::env(CLOCK_PIN)] {
  set segments [low_segments $net 4 [dbu 2.0]]
  if {[llength $segments]} {
    lappend low "[$net getName]:[llength $segments]"
  }
}
set unprotected [antenna_unprotected $lane_master $::env(DIODE_REACH_UM)]
set handle [open $report a]
puts $handle "nets_unrouted [llength $unrouted] [join $unrouted]"
puts $handle "trunk_nets_below_metal4 [llength $low] [join $low]"
puts $handle "edge_gates_without_diode_after [llength $unprotected]"
close $handle
write_db $result_dir/$diodes_output.odb

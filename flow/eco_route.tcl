source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/doors.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}

# nets of the change, and the spares' tie nets
set handle [open $::env(ECO_TOUCHED)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend touched $net
}
# the spares' tie nets are routed in the pass that adds the spares, and left alone by a repair's pass
if {![info exists ::env(ECO_ROUTE_SPARES)] || $::env(ECO_ROUTE_SPARES)} {
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend touched $net
    }
  }
}
set changed_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]] || [string match spare_* [$inst getName]]} {
    lappend changed_cells $inst
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# In the lane, Metal3 keeps more tracks than in the released stages, because the released reduction left the
# corridor mouths over capacity, and the new nets that cross them broke the rules there.
if {[info exists ::env(BANK_MASTER)]} {
  lane_routing_adjustments
  set_global_routing_layer_adjustment Metal3 $::env(ECO_METAL3_ADJUSTMENT)
} else {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
  close_sram_metal4
}

# The touched nets lose their wires and get guides from a full global route. The incremental global route finds no
# routing resources and writes no guides on a database read from disk (run E1), so the full route runs instead.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set kept_guides [dict create]
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] && [$net getWire] ne "NULL"} {
    dict set kept_guides [$net getName] [guide_list $net]
  }
}
global_route -congestion_iterations 150 -allow_congestion

# Every untouched net gets its released guides back, so that the detailed route finds its wire inside them and
# leaves it alone.
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  $net clearGuides
  restore_guides $net $guides
}
set unguided {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] touched nets have no guides, such as [lrange $unguided 0 4]"
}
set handle [open $::env(ECO_REPORT) w]
puts $handle "nets_rerouted [llength $touched]"
close $handle

# Trunk nets go to the router as special nets, which it never rips up, unless a new cell lies within 1 um of their
# wire below Metal4.
set trunk [trunk_nets $block $::env(CLOCK_PIN)]
set clear [trunks_clear_of $trunk $changed_cells [dbu 1.0] 4]
set frozen [freeze_trunks $clear]
set handle [open $::env(ECO_REPORT) a]
puts $handle "trunk_nets_held [llength $frozen] of [llength $trunk]"
close $handle

detailed_route \
  -output_drc $::env(ECO_DRC) \
  -droute_end_iter $::env(ECO_CHANGE_ROUTE_ITERATIONS) \
  -verbose 1

# antennas on the new routes, the diodes legalized with every other cell held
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
    -output_drc $::env(ECO_DRC) \
    -droute_end_iter $::env(ECO_CHANGE_ROUTE_ITERATIONS) \
    -verbose 1
  incr antenna_rounds
}
set handle [open $::env(ECO_REPORT) a]
puts $handle "antenna_rounds $antenna_rounds"
close $handle

thaw_trunks $frozen

set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] touched nets have no wire, such as [lrange $unrouted 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)

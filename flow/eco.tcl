source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/doors.tcl

read_db $result_dir/6_2_detail_route.odb
read_corners

# The clock trunks were fixed for the detailed route only. The antenna repair cannot build the wire of a fixed net
# (ANT-0016), so they are routed nets again here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}

# Extracted parasitics go in ahead of the constraints, because the port budgets count from the mean clock arrival
# that the SDC measures as it is read. Read first on the bare tree, that mean left the flow's hold at the ports 48 ps
# better than sign-off's (run L31).
read_spef -corner slow $result_dir/6_3_eco_slow.spef
read_spef -corner fast $result_dir/6_3_eco_fast.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
pad_masters
set report $report_dir/6_3_eco.rpt
file delete -force $report
tee -file $report -quiet {puts "before"}
report_corners $report /dev/null
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -violators}

# cells and nets before the repair, so that the routes of what it changes can be dropped after it
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Repair on the extracted wires. The resizer has no parasitics for a net that it creates, so setup is repaired by
# sizing alone. Slew, capacitance and hold need new buffers. The electrical repair keeps the margin of the earlier
# stages, because a repaired net is routed again and six pins in the lane came back over the slew limit (run L31).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# In the lane, nets that the repair left across a bank get repeaters in the corridor.
if {[info exists ::env(BANK_MASTER)]} {
  split_bank_crossings door_eco
}

# The fill goes out, the changed cells are legalized and the fill comes back after the reroute. A cell that the
# legalizer carries far is listed, with where the repair put it.
remove_fillers
set placed_at [dict create]
foreach inst [$block getInsts] {
  dict set placed_at [$inst getName] [$inst getLocation]
}

# the clock tree's cells stay where they are, so that its routes, the trunk's among them, are kept
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      break
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set handle [open $report a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_at $name]} continue
  lassign [dict get $placed_at $name] x y
  lassign [$inst getLocation] new_x new_y
  set moved [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$moved > 10.0} {
    puts $handle [format "legalized_far %s %s %.1f um from %.1f %.1f to %.1f %.1f" $name [[$inst getMaster] getName] \
      $moved [microns $x] [microns $y] [microns $new_x] [microns $new_y]]
  }
}
close $handle
check_placement -verbose

# antenna diodes on the routes of the detailed router
repair_antennas sg13g2_antennanp
detailed_placement

# a net that the repair changed, or whose cells moved, loses its route and is routed again
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    dict set changed_nets [$net getName] $net
  }
}

# A signal net that the detailed route stage left in a violation is routed again too, from fresh guides (run L31: two
# nets shorted against the supply stripes at the north edge of bank 0).
set drc_report $report_dir/6_2_route_drc.rpt
if {![file exists $drc_report]} {
  error "no violation report of the detailed route stage: $drc_report"
}
set handle [open $drc_report]
set violating [dict create]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  # the report escapes brackets, as the database's names do
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} continue
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set violating [$net getName] $net
      dict set changed_nets [$net getName] $net
    }
  }
}
close $handle
set handle [open $report a]
puts $handle "violating_nets_rerouted [dict size $violating]"
close $handle

dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $report a]
puts $handle "nets_rerouted [dict size $changed_nets]"
close $handle

# Fresh guides for the changed nets, with the adjustments of the global route stage. The detailed router keeps the
# routes of the nets that did not change, and leaves them alone for its first three iterations, so it needs more
# than three to reach the violations that the detailed route stage left.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[info exists ::env(BANK_MASTER)]} {
  lane_routing_adjustments
} else {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
  close_sram_metal4
}
global_route -congestion_iterations 150 -allow_congestion
detailed_route \
  -output_drc $report_dir/6_3_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

# Antennas on the final routes. The diodes that went in before the reroute left five nets over the ratio in the
# lane (run L31), since the reroute changed their wires; each round here puts a diode beside the gate and the router
# mends the nets around it.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10

  # The diodes go beside their gates without the padding rule, so they are legalized before the nets are mended. The
  # antenna repair's reroute marks guides congested, which the detailed router refuses (DRT-0352, L33), so they are
  # written again unmarked, and the router settles the few tiles of overflow itself.
  detailed_placement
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
    -output_drc $report_dir/6_3_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  incr antenna_rounds
}
set handle [open $report a]
puts $handle "antenna_rounds $antenna_rounds"
close $handle

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $result_dir/6_3_eco.odb

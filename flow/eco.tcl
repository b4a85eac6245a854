source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/doors.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# A round reads the routed database of the stage before it (ECO_INPUT), the parasitics extracted from it and the
# violations its router left, and writes ECO_OUTPUT. The second round starts from the first round's routes, since
# the first round's reroute takes new paths: in run L33 it left 4 slew pins and 2 setup endpoints that it had not
# seen, among them a nand3_1 whose net the reroute carried 322 um across the shared band.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $result_dir/$eco_input.odb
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
read_spef -corner slow $result_dir/${eco_output}_slow.spef
read_spef -corner fast $result_dir/${eco_output}_fast.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
pad_masters
set report $report_dir/$eco_output.rpt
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

# The resizer judges a buffer that it adds without parasitics for the new nets, and it left a 322 um net from a
# nand3_1 at 2.74 ns of slew through two rounds (run L34). A net that is still over its slew or capacitance limit on
# its extracted wire gets a buffer between its driver and its far loads, beside the loads where one of them is an
# SRAM pin or a partition pin.
set handle [open $report a]
report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_output}_slew.rpt
set slew_handle [open $report_dir/${eco_output}_slew.rpt]
set slew_lines [split [read $slew_handle] "\n"]
close $slew_handle
set split_nets [dict create]
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} continue
  set sta_net [get_nets -of_objects [get_pins $pin_name]]
  set net [sta::sta_to_db_net $sta_net]
  if {[dict exists $split_nets [$net getName]] || ![dict exists $nets_before [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  set beside_macro 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $reach / 2} continue
    lappend far "[[$load getInst] getName]/[[$load getMTerm] getName]"
    incr sum_x $x
    incr sum_y $y
    if {[[[$load getInst] getMaster] isBlock]} {
      set beside_macro 1
    }
  }
  set share [expr {$beside_macro ? 0.85 : 0.5}]
  set x [expr {$driver_x + $share * ($sum_x / [llength $far] - $driver_x)}]
  set y [expr {$driver_y + $share * ($sum_y / [llength $far] - $driver_y)}]
  # one name at a time, since a list of escaped names reaches get_pins quoted again (STA-0363, run N12)
  set far_pins {}
  foreach name $far {
    lappend far_pins [get_pins $name]
  }
  insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $sta_net -load_pins $far_pins \
    -location [list [microns $x] [microns $y]] -buffer_name eco_split
  dict set split_nets [$net getName] 1
  puts $handle [format "split_net %s %d of %d loads, buffer at %.1f %.1f" [$net getName] [llength $far] \
    [llength $loads] [microns $x] [microns $y]]
}
close $handle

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

# Cells away from the repair stay where they are, so that only the repaired nets and their close neighbours are
# routed again. With the clock tree's cells alone held, the legalizer moved 94 cells over 10 um to make room for 7 new
# ones, and 602 nets were routed again, some on longer detours than before (run L34). With every unchanged cell held,
# an upsized flop found no room and was carried 204 um, so the cells within 10 um of a new or resized cell stay free.
# The clock tree's cells are held wherever they stand: freed beside repaired cells, they moved, and their trunk nets
# were routed again down to Metal2 and Metal3 (run L34: 8 trunk segments below Metal4 against 2).
set reach_x [dbu 10.0]
set reach_y [dbu 7.56]
set bin [dbu 50.0]
set near [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach_x) / $bin}]} {$x <= ([$box xMax] + $reach_x) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach_y) / $bin}]} {$y <= ([$box yMax] + $reach_y) / $bin} {incr y} {
      dict lappend near "$x $y" [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
  set free 0
  if {!$clock_cell && [dict exists $near $key]} {
    foreach area [dict get $near $key] {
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
set handle [open $report a]
puts $handle "cells_held [llength $locked]"
close $handle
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
set drc_report $report_dir/$::env(ECO_INPUT_DRC)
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

# The clock trunk nets go to the router as special nets, which it routes around and never rips up: as ordinary nets,
# the reroute took six lane trunk segments down to Metal2 and Metal3 where it mended violations beside them (run
# L34). A trunk net that lost its wire above is routed with the rest, and so is one whose wire below Metal4 lies
# within 1 um of a cell that the repair added, resized or moved.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_cells $inst
  }
}
set trunk [trunk_nets $block $::env(CLOCK_PIN)]
set clear [trunks_clear_of $trunk $changed_cells [dbu 1.0] 4]
set frozen [freeze_trunks $clear]
set handle [open $report a]
puts $handle "trunk_nets_held [llength $frozen] of [llength $trunk]"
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
  -output_drc $report_dir/${eco_output}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

# Antennas on the final routes. The diodes that went in before the reroute left five nets over the ratio in the
# lane (run L31), since the reroute changed their wires; each round here puts a diode beside the gate and the router
# mends the nets around it.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend routed_cells $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10

  # The diodes go beside their gates without the padding rule, so they are legalized before the nets are mended,
  # with every other cell held: a cell moved under its routes breaks their connection (DRT-0206, L34). The antenna
  # repair's reroute marks guides congested, which the detailed router refuses (DRT-0352, L33), so they are written
  # again unmarked, and the router settles the few tiles of overflow itself.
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
    -output_drc $report_dir/${eco_output}_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  incr antenna_rounds
}
set handle [open $report a]
puts $handle "antenna_rounds $antenna_rounds"
close $handle

thaw_trunks $frozen

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $result_dir/$eco_output.odb

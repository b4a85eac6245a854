source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $result_dir/4_place.odb
read_corners
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]

proc pin_names {iterms} {
  lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}
}

proc sinks_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# tap groups on clk_core: lane clock pins, alignment bank clock pins, the top's own registers and clock gates
set clock_net [[$block findBTerm clk_core] getNet]
set lane_pins {}
set bank_pins {}
set top_pins {}
set lane_y {}
foreach iterm [sinks_of $clock_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::env(LANE_MASTER)} {
    lappend lane_pins $iterm
    lappend lane_y [microns [[[$iterm getInst] getBBox] yMin]]
  } elseif {[$master isBlock]} {
    lappend bank_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {![llength $lane_pins] || ![llength $bank_pins]} {
  error "clk_core reaches [llength $lane_pins] lane and [llength $bank_pins] bank clock pins"
}
set lane_y [tcl::mathfunc::min {*}$lane_y]
set bank_y 0.0
foreach iterm $bank_pins {
  set bank_y [expr {max($bank_y, [microns [[[$iterm getInst] getBBox] yMax]])}]
}
puts "clock sinks: [llength $lane_pins] lanes, [llength $bank_pins] banks, [llength $top_pins] top"

# The trunk starts at the pin in the gap between the banks. One buffer there feeds three taps: the lane branch under
# the lane row, the banks just above their pin edge, and the root of the top's own tree at the centre of the band.
proc add_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc move_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

set trunk $::env(TRUNK_BUFFER)
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_net [add_buffer clk_root $trunk $clock_net $pin_x [expr {[microns [$core yMin]] + 8.0}]]
set tap_nets [dict create]
foreach {group pins y} [list \
    lanes $lane_pins [expr {$lane_y - 24.0}] \
    banks $bank_pins [expr {$bank_y + 16.0}] \
    top $top_pins [expr {($bank_y + $lane_y) / 2}]] {
  set net [add_buffer clk_${group}_tap $trunk $trunk_net $centre_x $y]
  move_pins $pins $net
  dict set tap_nets $group $net
}

# tree roots: each tap net, every gated clock below them, and clk_reg with its gates
set roots [lmap net [dict values $tap_nets] {$net getName}]
lappend roots [[[$block findBTerm clk_reg] getNet] getName]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend roots [[$gated getNet] getName]
  }
}

# Trunk nets, the clock nets that drive no register, take the trunk layers. Leaf nets keep the signal layers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# IHP's fanout limit of 8 holds on the clock as well, so leaf clusters stay at 8 sinks
clock_tree_synthesis \
  -clk_nets [join $roots] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# The tree builder clones a clock gate whose registers lie far apart, but when the gate's own clock net was built
# first the clone's clock pin stays open and its registers hang on it unbuffered. The clone joins the leaf net of its
# original's tree that is driven nearest to it, since the leaves of one tree arrive together and the original's own
# leaf can lie 2 mm away (run N6). Its registers are split by position into clusters, each behind a buffer of its own.
proc nearest_leaf {source_net x y} {
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$source_net getName] -> root]} {
    return $source_net
  }
  set best $source_net
  set best_distance inf
  foreach net [$::block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> net_root] || $net_root ne $root} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original] || [set source [$block findInst $original]] eq "NULL"} {
    error "clock gate [$inst getName] has no clock"
  }
  lassign [$inst getLocation] clone_x clone_y
  set leaf [nearest_leaf [[$source findITerm CLK] getNet] $clone_x $clone_y]
  [$inst findITerm CLK] connect $leaf
  puts "clock gate [$inst getName] on [$leaf getName]"
  set gated_net [$gated getNet]
  set sinks {}
  foreach iterm [sinks_of $gated_net] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set size $::env(CTS_CLUSTER_SIZE)
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set cluster [lrange $sinks $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [microns [expr {$x / [llength $cluster]}]]
    set y [microns [expr {$y / [llength $cluster]}]]
    set net [add_buffer [$inst getName]_cluster$first [lindex $::env(CTS_BUFFERS) 0] $gated_net $x $y]
    move_pins [lmap sink $cluster {lindex $sink 2}] $net
  }
  puts "clock gate [$inst getName] joined to its clock, [llength $sinks] registers in clusters of $size"
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# clock arrival at the slow corner, midway between early and late
proc arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The lane registers see the clock at the lane pin plus the lane's own tree, and the lane-to-top paths are
# registered on both sides, so the top registers are delayed to that figure. The banks are tapped ahead of it.
set handle [open $::env(LANE_CLOCK_REPORT)]
set lane_clock [read $handle]
close $handle
if {![regexp {insertion_ns\s+(\S+)} $lane_clock -> lane_insertion] || ![regexp {latest_ns\s+(\S+)} $lane_clock -> lane_latest]} {
  error "$::env(LANE_CLOCK_REPORT) gives no clock figures of the lane"
}
set lane_pin_names [pin_names $lane_pins]
set bank_pin_names [pin_names $bank_pins]
set delay_master $::env(DELAY_BUFFER)

# One stage is measured, then the rest of the chain goes in at once, with one correction.
proc delay_tap {group target} {
  set tap [[ord::get_db_block] findInst clk_${group}_tap]
  lassign [$tap getLocation] x y
  set count 0
  set before [current_arrival $group]
  set stage $::stage_delay
  for {set round 0} {$round < 3} {incr round} {
    set missing [expr {round(($target - [current_arrival $group]) / $stage)}]
    if {$missing <= 0} break
    if {$round == 0} {
      set missing 1
    }
    for {set index 0} {$index < $missing} {incr index} {
      set input [$tap findITerm A]
      set net [$input getNet]
      $input disconnect
      $input connect [add_buffer clk_${group}_delay$count $::delay_master $net [microns $x] [microns $y]]
      incr count
    }
    estimate_parasitics -placement
    set stage [expr {max(0.02, ([current_arrival $group] - $before) / $count)}]
  }
  puts [format "%s branch: %d delay stages of %.3f ns, arrival %.3f ns against %.3f ns" $group $count $stage \
    [current_arrival $group] $target]
  return $count
}

proc current_arrival {group} {
  switch $group {
    lanes {return [mean_arrival $::lane_pin_names]}
    banks {return [mean_arrival $::bank_pin_names]}
    top {return [mean_clock_arrival clk_core slow]}
  }
}

# The lane pins hang on one tap, and the tree builder left them 1.56 to 2.18 ns apart (run N9), so each early pin
# gets buffers of its own ahead of it up to the latest. A stage is measured as it goes in and taken out again if it
# carries the pin past the latest, since one buffer ahead of a lane pin came to 0.45 ns (run N11, first attempt).
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set lane_arrivals [lmap iterm $lane_pins {clock_arrival $iterm}]
set latest_lane_pin [tcl::mathfunc::max {*}$lane_arrivals]
puts [format "lane clock pins before balancing: %s ns" [join [lmap time $lane_arrivals {format %.3f $time}] " "]]
set lane_stages 0
foreach iterm $lane_pins {
  for {set stage 0} {$stage < 6} {incr stage} {
    if {[clock_arrival $iterm] > $latest_lane_pin - 0.05} break
    set source [$iterm getNet]
    set box [$iterm getBBox]
    set name "lane_clock_[incr lane_stages]"
    set net [add_buffer $name $::env(DELAY_BUFFER) $source [microns [$box xMin]] [microns [expr {[$box yMin] - [dbu 12.0]}]]]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    if {[clock_arrival $iterm] > $latest_lane_pin + 0.05} {
      $iterm disconnect
      $iterm connect $source
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
  }
}
puts [format "lane clock pins after balancing: %s ns" [join [lmap iterm $lane_pins {format %.3f [clock_arrival $iterm]}] " "]]

set stage_delay 0.12
puts [format "before balancing: lane pins %.3f ns, top registers %.3f ns, banks %.3f ns, lane insertion %.3f ns" \
  [current_arrival lanes] [current_arrival top] [current_arrival banks] $lane_insertion]
set lane_flops [expr {[current_arrival lanes] + $lane_insertion}]
set top_flops [current_arrival top]
set delays {lanes 0 top 0 banks 0}
if {$lane_flops > $top_flops} {
  dict set delays top [delay_tap top $lane_flops]
} else {
  dict set delays lanes [delay_tap lanes [expr {$top_flops - $lane_insertion}]]
}
set flop_target [expr {max([current_arrival lanes] + $lane_insertion, [current_arrival top])}]
dict set delays banks [delay_tap banks [expr {$flop_target - $::env(SRAM_CLOCK_LEAD)}]]
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree. The platform's clock wire values, which the constraints bring back, are those
# of a low layer, so the trunk's own layer is set again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
repair_design

# Setup at the slow corner, hold at both. A cloned clock gate would leave its clock pin unconnected, so gates are not
# cloned.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $result_dir/5_1_cts.odb

# reports
estimate_parasitics -placement
set report $report_dir/5_cts.rpt
file delete -force $report $report_dir/5_cts_paths.rpt
report_corners $report $report_dir/5_cts_paths.rpt
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# insertion at the slow corner, late with derate, to every register and macro clock pin
set latest 0.0
foreach pin [sta::all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {$name in $lane_pin_names} {
    set late [expr {$late + $lane_latest}]
  }
  set latest [expr {max($latest, $late)}]
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set handle [open $report a]
puts $handle [format "lane_insertion_ns %.3f" $lane_insertion]
puts $handle [format "lane_latest_ns %.3f" $lane_latest]
puts $handle [format "lane_pin_arrival_ns %.3f" [current_arrival lanes]]
puts $handle [format "lane_register_arrival_ns %.3f" [expr {[current_arrival lanes] + $lane_insertion}]]
puts $handle [format "top_register_arrival_ns %.3f" [current_arrival top]]
puts $handle [format "bank_arrival_ns %.3f" [current_arrival banks]]
puts $handle "delay_stages $delays"
puts $handle [format "latest_insertion_derated_ns %.3f" $latest]
puts $handle "clock_buffers $clock_buffers"
puts $handle "cells [llength [$block getInsts]]"
close $handle

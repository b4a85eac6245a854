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

# The top registers on ring and carrier port paths face the PCS and the DFE and are built to the plan's window with
# the lanes' ring registers, so they get a tap of their own.
set window_ports [get_ports {ring* carrier*}]
set port_registers {}
foreach pin [concat \
    [get_fanout -from [get_ports -filter "direction==input" {ring* carrier*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction==output" {ring* carrier*}] -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
  dict set port_registers [string map {\\ {}} [get_full_name $cell]] 1
}
# a clock gate whose gated clock reaches a port register goes with them
proc on_port_path {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::port_registers [string map {\\ {}} [$inst getName]]]} {
    return 1
  }
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    return 0
  }
  foreach sink [[$gated getNet] getITerms] {
    if {[dict exists $::port_registers [string map {\\ {}} [[$sink getInst] getName]]]} {
      return 1
    }
  }
  return 0
}

set port_pins {}
set other_pins {}
foreach iterm $top_pins {
  if {[on_port_path $iterm]} {
    lappend port_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
set top_pins $other_pins

# One tap for every port register left them 0.40 ns apart after routing, since the registers lie 2.2 mm apart along
# the south edge and the drop crossbar's clock gates add a stage of their own (run N19). The port registers are split
# by side, clock gates apart from registers, and each group gets a tap at its centre and a delay of its own.
set port_groups [dict create]
foreach iterm $port_pins {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  if {$x < $centre_x - $::env(PORT_GROUP_SPAN)} {
    set side west
  } elseif {$x > $centre_x + $::env(PORT_GROUP_SPAN)} {
    set side east
  } else {
    set side middle
  }
  set kind [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
  dict lappend port_groups ports_${side}_$kind $iterm
}

# registers of each group, those behind its clock gates included
set group_pin_names [dict create]
dict for {group pins} $port_groups {
  set names {}
  foreach iterm $pins {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated eq "NULL"} {
      lappend names [pin_names [list $iterm]]
    } else {
      lappend names {*}[pin_names [sinks_of [$gated getNet]]]
    }
  }
  dict set group_pin_names $group [join $names]
}

set port_centres [dict create]
dict for {group pins} $port_groups {
  set port_x 0.0
  set port_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set port_x [expr {$port_x + [microns $x]}]
    set port_y [expr {$port_y + [microns $y]}]
  }
  dict set port_centres $group [list [expr {$port_x / [llength $pins]}] [expr {$port_y / [llength $pins]}]]
  puts [format "port group %s: %d clock pins, %d registers, centred at %.1f %.1f um" $group [llength $pins] \
    [llength [dict get $group_pin_names $group]] {*}[dict get $port_centres $group]]
}

set trunk $::env(TRUNK_BUFFER)
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_net [add_buffer clk_root $trunk $clock_net $pin_x [expr {[microns [$core yMin]] + 8.0}]]
set tap_nets [dict create]
foreach {group pins x y} [list \
    lanes {} $centre_x [expr {$lane_y - 24.0}] \
    banks $bank_pins $centre_x [expr {$bank_y + 16.0}] \
    top $top_pins $centre_x [expr {($bank_y + $lane_y) / 2}]] {
  set net [add_buffer clk_${group}_tap $trunk $trunk_net $x $y]
  move_pins $pins $net
  dict set tap_nets $group $net
}

# The lane branch is built by hand. The tree builder placed its branch points inside the lanes, the placer moved them
# to the channel and the north edge, and the branch ran 0.9 mm up and back again to pins on the lanes' south edge
# (run N18), which the estimate before routing did not foresee. Here two equal legs along the row under the lanes
# reach a buffer midway between each pair of lane pins, which feeds both pins through equal legs, so that every
# lane pin sees the same cells and the same wire.
set lane_by_x [lsort -real -index 0 [lmap iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] $iterm
}]]
if {[llength $lane_by_x] % 2} {
  error "the lane branch pairs the lane clock pins, and there are [llength $lane_by_x]"
}
set branch_y [expr {$lane_y - 24.0}]
set spacing $::env(LANE_BRANCH_SPACING)
set pairs {}
set pair_span 0.0
set leg_span 0.0
for {set index 0} {$index < [llength $lane_by_x]} {incr index 2} {
  lassign [lindex $lane_by_x $index] first_x first_pin
  lassign [lindex $lane_by_x [expr {$index + 1}]] second_x second_pin
  set middle [expr {($first_x + $second_x) / 2}]
  lappend pairs [list $middle [list $first_x $first_pin $second_x $second_pin]]
  set pair_span [expr {max($pair_span, abs($middle - $centre_x))}]
  set leg_span [expr {max($leg_span, ($second_x - $first_x) / 2)}]
}
set pair_stages [expr {int(ceil($pair_span / $spacing))}]
set leg_stages [expr {int(ceil($leg_span / $spacing))}]

proc leg {name source from_x to_x y stages} {
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
    set net [add_buffer ${name}_$stage $::trunk $net $x $y]
  }
  return $net
}

# The port groups of one side share a leg from the root with repeaters as on the lane branch, and each group's tap
# hangs on the leg's end. The root drives the three taps and one leg a side, within the Liberty fanout limit of 8: with
# a leg for each of six groups it drove 9 (run N21).
set side_groups [dict create]
dict for {group pins} $port_groups {
  regexp {^ports_([a-z]+)_} $group -> side
  dict lappend side_groups $side $group
}
dict for {side groups} $side_groups {
  set side_x 0.0
  set side_y 0.0
  foreach group $groups {
    lassign [dict get $port_centres $group] x y
    set side_x [expr {$side_x + $x / [llength $groups]}]
    set side_y [expr {$side_y + $y / [llength $groups]}]
  }
  set stages [expr {max(1, int(ceil(abs($side_x - $pin_x) / $spacing)))}]
  set feed [leg clk_ports_${side}_feed $trunk_net $pin_x $side_x $side_y $stages]
  foreach group $groups {
    lassign [dict get $port_centres $group] x y
    set net [add_buffer clk_${group}_tap $trunk $feed $x $y]
    move_pins [dict get $port_groups $group] $net
    dict set tap_nets $group $net
  }
}

set lane_tap_net [dict get $tap_nets lanes]
set pair_index 0
foreach pair $pairs {
  lassign $pair middle pins
  set pair_net [leg clk_lanes_pair$pair_index $lane_tap_net $centre_x $middle $branch_y $pair_stages]
  foreach {pin_x iterm} $pins {
    set name clk_lanes_[[$iterm getInst] getName]
    move_pins [list $iterm] [leg $name $pair_net $middle $pin_x $branch_y $leg_stages]
  }
  incr pair_index
}
puts "lane branch: [llength $pairs] pairs, $pair_stages stages to each pair and $leg_stages to each lane pin"

# tree roots: each tap net but the lanes', every gated clock below them, and clk_reg with its gates
set roots [lmap net [dict values [dict remove $tap_nets lanes]] {$net getName}]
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

# The tree builder clones a clock gate whose registers lie far apart, and the clone's gated clock net is not among
# the roots, so its registers hang on it unbuffered: 18 registers on a drop crossbar gate's clone broke the clock slew
# and fanout limits (run N21). When the gate's own clock net was built first, the clone's clock pin stays open too,
# and the clone then joins the leaf net of its original's tree that is driven nearest to it, since the leaves of one
# tree arrive together and the original's own leaf can lie 2 mm away (run N6). A clone's registers are split by
# position into clusters, each behind a buffer of its own.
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

set root_names [dict create]
foreach name $roots {
  dict set root_names $name 1
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set cloned [regexp {^clone_\d+_(.*)$} [$inst getName] -> original]
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    if {!$cloned || [set source [$block findInst $original]] eq "NULL"} {
      error "clock gate [$inst getName] has no clock"
    }
    lassign [$inst getLocation] clone_x clone_y
    set leaf [nearest_leaf [[$source findITerm CLK] getNet] $clone_x $clone_y]
    [$inst findITerm CLK] connect $leaf
    puts "clock gate [$inst getName] on [$leaf getName]"
  } elseif {!$cloned || [dict exists $root_names [[$gated getNet] getName]]} {
    continue
  }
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
  puts "clock gate [$inst getName]: [llength $sinks] registers in clusters of $size"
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

# One stage is measured, then the rest of the chain goes in at once, with corrections. The chain is legalized before
# each measure, since stages stacked on one spot spread out and their wires add about 0.1 ns over a long chain.
proc delay_ahead {name label target measure} {
  set inst [$::block findInst $name]
  lassign [$inst getLocation] x y
  set count 0
  set before [{*}$measure]
  set stage $::stage_delay
  for {set round 0} {$round < 4} {incr round} {
    set missing [expr {round(($target - [{*}$measure]) / $stage)}]
    if {$missing <= 0} break
    if {$round == 0} {
      set missing 1
    }
    for {set index 0} {$index < $missing} {incr index} {
      set input [$inst findITerm A]
      set net [$input getNet]
      $input disconnect
      $input connect [add_buffer ${label}_delay$count $::delay_master $net [microns $x] [microns $y]]
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set stage [expr {max(0.02, ([{*}$measure] - $before) / $count)}]
  }

  # A stage is about 0.13 ns, so the stage that drives the branch is sized to land nearest the target. N19's port tap
  # ended 0.046 ns late on the rounding alone.
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {_delay\d+$} [[$driver getInst] getName]]} {
    set last [$driver getInst]
    set best [$last getMaster]
    set best_error [expr {abs([{*}$measure] - $target)}]
    foreach master [concat $::delay_master $::env(DELAY_TRIM_BUFFERS)] {
      $last swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([{*}$measure] - $target)}]
      if {$error < $best_error} {
        set best [$last getMaster]
        set best_error $error
      }
    }
    $last swapMaster $best
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay stages of %.3f ns, arrival %.3f ns against %.3f ns" $label $count $stage \
    [{*}$measure] $target]
  return $count
}

proc delay_tap {group target {pass {}}} {
  return [delay_ahead clk_${group}_tap clk_${group}$pass $target [list current_arrival $group]]
}

proc current_arrival {group} {
  switch $group {
    lanes {return [lindex [group_figures $::lane_pin_names] 0]}
    banks {return [lindex [group_figures $::bank_pin_names] 0]}
    top {return [lindex [group_figures $::top_register_names] 0]}
    default {return [lindex [group_figures [dict get $::group_pin_names $group]] 0]}
  }
}

# mean and latest arrival over register clock pins
proc group_figures {names} {
  sta::worst_slack_cmd max
  set total 0.0
  set latest 0.0
  foreach name $names {
    set time [get_property [sta::find_pin $name] arrival_max_rise]
    set total [expr {$total + $time}]
    set latest [expr {max($latest, $time)}]
  }
  return [list [expr {$total / [llength $names]}] $latest]
}

# The top's registers below its own tap, gated ones included, are every register clock pin but the lanes', the
# banks' and the port registers'.
set port_pin_names {}
set top_register_names {}
set lane_and_bank [dict create]
foreach name [concat $lane_pin_names $bank_pin_names] {
  dict set lane_and_bank $name 1
}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $lane_and_bank $name]} continue
  if {[dict exists $port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
    lappend port_pin_names $name
  } else {
    lappend top_register_names $name
  }
}
puts "register clock pins: [llength $port_pin_names] on port paths, [llength $top_register_names] other top registers"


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

# The whole tree is built as late as the cap allows, because the PCS and DFE neighbours are balanced to it. The
# lane pins are set so that the lane's latest sink meets the latest target, the lane registers then lie at the pin
# arrival plus the lane's insertion, and the top's registers and port registers are built to that figure unless
# their own latest sink would pass the target. The banks are tapped ahead of it.
set stage_delay 0.12
set latest_target $::env(CLOCK_LATEST_TARGET)
puts [format "before balancing: lane pins %.3f ns, top registers %.3f ns, port registers %.3f ns, banks %.3f ns, lane insertion %.3f ns, lane latest %.3f ns" \
  [current_arrival lanes] [current_arrival top] [lindex [group_figures $port_pin_names] 0] [current_arrival banks] $lane_insertion $lane_latest]
set lane_target [expr {$latest_target - $lane_latest}]
set flop_target [expr {$lane_target + $lane_insertion}]
set targets [dict create lanes $lane_target banks [expr {$flop_target - $::env(SRAM_CLOCK_LEAD)}]]
lassign [group_figures $top_register_names] mean latest
dict set targets top [expr {min($flop_target, $latest_target - ($latest - $mean))}]

# The lane's ring port registers are its latest sinks, 0.127 ns apart and about 0.1 ns past its mean (run L39b). Port
# groups built to the lane registers' mean came out 0.2 ns ahead of the lanes' port registers on the flat check of
# the first tree of N20, so each port group is built so that its latest register meets the latest target.
dict for {group names} $group_pin_names {
  lassign [group_figures $names] mean latest
  dict set targets $group [expr {$latest_target - ($latest - $mean)}]
}

# The delay that every branch needs goes ahead of the root, where it is common to all registers and adds no skew
# under the derate; each branch then takes the rest.
set shared 1e9
dict for {group target} $targets {
  set shared [expr {min($shared, $target - [current_arrival $group])}]
}
set shared [expr {$shared - 0.2}]
set delays {root 0}
if {$shared > 0} {
  dict set delays root [delay_ahead clk_root clk_root [expr {[current_arrival lanes] + $shared}] {current_arrival lanes}]
}
dict for {group target} $targets {
  dict set delays $group [delay_tap $group $target]
}

# Each chain unloads the root a little, which moved the lane pins 0.03 ns early after their own chain was in
# (tree-stage trial on the L38 views), so every branch is corrected once more.
dict for {group target} $targets {
  dict incr delays $group [delay_tap $group $target _again]
}
detailed_placement
estimate_parasitics -placement

# Sign-off holds clock-pin slew to 150 ps at the typical corner, and N18's worst pin came to 148 ps there (186 ps at
# the slow corner). A leaf over CLOCK_SLEW_TARGET at the slow corner gets a stronger driver.
proc worst_clock_slew {} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slew_before [worst_clock_slew]
set sized 0
set left 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_TARGET)} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {![llength $driver]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[dict exists $stronger $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    estimate_parasitics -placement
    incr sized
  } else {
    incr left
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "clock leaves: worst slew %.3f ns before, %.3f ns after, %d drivers sized up, %d pins left over %s ns" \
  $slew_before [worst_clock_slew] $sized $left $::env(CLOCK_SLEW_TARGET)]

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

write_db $result_dir/5_cts.odb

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
puts $handle [format "top_register_latest_ns %.3f" [lindex [group_figures $top_register_names] 1]]
puts $handle [format "port_register_arrival_ns %.3f" [lindex [group_figures $port_pin_names] 0]]
dict for {group names} $group_pin_names {
  puts $handle [format "%s_ns %.3f %.3f" $group {*}[group_figures $names]]
}
puts $handle [format "port_register_latest_ns %.3f" [lindex [group_figures $port_pin_names] 1]]
puts $handle [format "lane_pins_ns %s" [join [lmap iterm $lane_pins {format %.3f [clock_arrival $iterm]}] " "]]
puts $handle [format "bank_arrival_ns %.3f" [current_arrival banks]]
puts $handle "delay_stages $delays"
puts $handle [format "latest_insertion_derated_ns %.3f" $latest]
puts $handle [format "worst_clock_slew_slow_ns %.3f" [worst_clock_slew]]
puts $handle "clock_buffers $clock_buffers"
puts $handle "cells [llength [$block getInsts]]"
close $handle

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $result_dir/4_place.odb
read_corners
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

# Trunk nets, the clock nets that drive no register, are routed on the trunk layers. Leaf nets keep the signal
# layers, so that the last buffer reaches its flops on the lower layers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# The banks block Metal1 to Metal4 over most of the lane's width, so a trunk can cross them only in the corridor. One
# tree over the whole lane ran 20 trunk nets across the banks (run L26). A buffer at the pin feeds, through a corner
# buffer at the foot of the corridor, a hub buffer in the corridor at the shared band, and from it one tap per band,
# in the corridor at the band's height, drives that band's sinks. The trunk buffers are fixed where they stand, since
# the tree builder had moved the taps to their bands' centres, from where their nets crossed the banks (run L27).
set block [ord::get_db_block]
set banks [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  list $inst [microns [[$inst getBBox] yMin]]
}]]
set lower_bank [[lindex $banks 0 0] getBBox]
set upper_bank [[lindex $banks 1 0] getBBox]
set corridor_x [expr {([microns [[$block getCoreArea] xMin]] + [microns [$lower_bank xMin]] - $::env(MACRO_HALO)) / 2}]
set shared_y [expr {([microns [$lower_bank yMax]] + [microns [$upper_bank yMin]]) / 2}]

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

# Sinks beside a bank, in the corridor, join the nearer band. The banks' clock pins face the shared band.
set clock_net [[$block findBTerm clk_core] getNet]
set band_sinks {north {} shared {} south {}}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$y >= ([$upper_bank yMin] + [$upper_bank yMax]) / 2} {
    dict lappend band_sinks north $iterm
  } elseif {$y >= ([$lower_bank yMin] + [$lower_bank yMax]) / 2} {
    dict lappend band_sinks shared $iterm
  } else {
    dict lappend band_sinks south $iterm
  }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_net [add_buffer clk_root $::env(CTS_ROOT_BUFFER) $clock_net [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [expr {[microns [[$block getCoreArea] yMin]] + 8.0}]]
set corner_net [add_buffer clk_corner $::env(CTS_ROOT_BUFFER) $root_net $corridor_x \
  [expr {[microns [[$block getCoreArea] yMin]] + 8.0}]]
set hub_net [add_buffer clk_hub $::env(CTS_ROOT_BUFFER) $corner_net $corridor_x $shared_y]
set band_y [dict create \
  north [expr {([microns [$upper_bank yMax]] + [microns [[$block getCoreArea] yMax]]) / 2}] \
  shared [expr {$shared_y + 8.0}] \
  south [expr {([microns [[$block getCoreArea] yMin]] + [microns [$lower_bank yMin]]) / 2}]]
set roots {}
dict for {band sinks} $band_sinks {
  set tap_net [add_buffer clk_${band}_tap $::env(CTS_ROOT_BUFFER) $hub_net $corridor_x [dict get $band_y $band]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend roots [$tap_net getName]
  puts "clock band $band: [llength $sinks] sinks"
}

# gated clocks are roots of their own
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend roots [[$gated getNet] getName]
  }
}
detailed_placement
foreach name {clk_root clk_corner clk_hub clk_north_tap clk_shared_tap clk_south_tap} {
  [$block findInst $name] setPlacementStatus FIRM
}

# IHP's fanout limit of 8 holds on the clock as well, so leaf clusters stay at 8 sinks
clock_tree_synthesis \
  -clk_nets [join $roots] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# a cloned clock gate whose clock pin the tree builder left open would leave its registers unclocked
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL" && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock"
  }
}

# legal sites for the tree before timing is read again
detailed_placement
estimate_parasitics -placement

# Each band's tree is built apart, and the north band's shallower tree reached its registers, the ring port
# registers among them, 0.3 ns ahead of the other bands (run N18). An early band gets buffers ahead of its tap up to
# the latest band's mean arrival, and the band that holds the ring port registers up to PORT_BAND_LEAD past it. A
# lead of 0.10 ns came to 0.147 ns on the stage's rounding and cost 0.63 ns of setup on the global routes (run L39a),
# since the north band launches paths to the south band.
proc band_arrival {band} {
  set total 0.0
  set count 0
  foreach iterm [dict get $::band_sinks $band] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The stages stand in a row west of the tap. Stacked on the tap they crowded its pins, and the global route took the
# tap's net over bank 0, which no trunk pass could then route (run L38).
proc delay_band {band target} {
  set tap [$::block findInst clk_${band}_tap]
  lassign [$tap getLocation] tap_x tap_y
  set count 0
  set before [band_arrival $band]
  set stage 0.12
  for {set round 0} {$round < 4} {incr round} {
    set missing [expr {round(($target - [band_arrival $band]) / $stage)}]
    if {$missing <= 0} break
    if {$round == 0} {
      set missing 1
    }
    for {set index 0} {$index < $missing} {incr index} {
      set input [$tap findITerm A]
      set net [$input getNet]
      $input disconnect
      set x [expr {[microns $tap_x] - 16.0 * ($count + 1)}]
      $input connect [add_buffer clk_${band}_delay$count $::env(DELAY_BUFFER) $net $x [microns $tap_y]]
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set stage [expr {max(0.02, ([band_arrival $band] - $before) / $count)}]
  }
  puts [format "%s band: %d delay stages, mean arrival %.3f ns against %.3f ns" $band $count [band_arrival $band] $target]
}

set_propagated_clock [all_clocks]
set band_before [dict map {band sinks} $band_sinks {band_arrival $band}]
puts "band arrivals before balancing: $band_before"
set band_target [tcl::mathfunc::max {*}[dict values $band_before]]
dict for {band arrival} $band_before {
  set target $band_target
  if {$band eq $::env(PORT_BAND)} {
    set target [expr {$band_target + $::env(PORT_BAND_LEAD)}]
  }
  if {$target - $arrival > 0.06} {
    delay_band $band $target
  }
}
detailed_placement
estimate_parasitics -placement
set band_after [dict map {band sinks} $band_sinks {format %.3f [band_arrival $band]}]
puts "band arrivals after balancing: $band_after"

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold at both corners, setup at the slow one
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
tee -file $report -append -quiet {report_clock_skew -setup -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set handle [open $report a]
puts $handle "band_arrivals_ns $band_after"
puts $handle "clock_buffers $clock_buffers"
puts $handle "cells [llength [[ord::get_db_block] getInsts]]"
close $handle

source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/6_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set floor [[$tech findLayer Metal4] getRoutingLevel]
set stub_growth [dbu 2.0]

# Clock trunk nets, followed from the clock pin through buffers and clock gates as the manufacturability report
# follows them: a net whose loads are all buffers, or that reaches a partition's clock pin, is a trunk net.
proc trunk_nets {block clock_pin} {
  set trunk {}
  set pending [list [[$block findBTerm $clock_pin] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set only_buffers 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$master getName] ne $::env(PARTITION_MASTER)} {
          set only_buffers 0
        }
        continue
      }
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[$master findMTerm GCLK] ne "NULL"} {
        set only_buffers 0
        set output [$inst findITerm GCLK]
      } elseif {$inputs == 1 && [llength $outputs] == 1} {
        set output [lindex $outputs 0]
      } else {
        set only_buffers 0
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    if {$loads && $only_buffers} {
      lappend trunk $net
    }
  }
  return $trunk
}

# wires of a trunk net below Metal4 that are no pin stub: outside every cell of the net, grown by 2 um
proc low_segments {net floor growth} {
  set outlines {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend outlines [list [expr {[$box xMin] - $growth}] [expr {[$box yMin] - $growth}] \
      [expr {[$box xMax] + $growth}] [expr {[$box yMax] + $growth}]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] >= $floor} continue
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set stub 0
      foreach outline $outlines {
        lassign $outline x1 y1 x2 y2
        if {$x1 <= [lindex $rect 0] && $y1 <= [lindex $rect 1] && [lindex $rect 2] <= $x2 && [lindex $rect 3] <= $y2} {
          set stub 1
          break
        }
      }
      if {!$stub} {
        lappend found [list $layer {*}$rect]
      }
    }
  }
  return $found
}

set trunk [trunk_nets $block $::env(CLOCK_PIN)]
set report [open $report_dir/6_4_trunks.rpt w]
puts $report "trunk_nets [llength $trunk]"

# Each trunk net with wire below Metal4 outside its pin stubs is routed again on Metal4 and above alone. The router
# keeps every other net as it stands, and its own stubs come from pin access.
for {set round 1} {$round <= 2} {incr round} {
  set offending {}
  foreach net $trunk {
    set segments [low_segments $net $floor $stub_growth]
    if {[llength $segments]} {
      lappend offending $net
      foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        puts $report [format "round %d %s %s %.2f um at %.2f %.2f" $round [$net getName] [$layer getName] \
          [microns [expr {max($x2 - $x1, $y2 - $y1)}]] [microns $x1] [microns $y1]]
      }
    }
  }
  puts $report "round $round offending_nets [llength $offending]"
  flush $report
  if {![llength $offending]} break

  foreach net $offending {
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental
  global_route -end_incremental -allow_congestion

  # the detailed router takes its layer range from the signal layers
  set_routing_layers -signal $::env(CLOCK_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route \
    -output_drc $report_dir/6_4_trunks_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
}
close $report

write_db $result_dir/6_4_trunks.odb

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# A clock trunk net whose wire runs far beyond the span of its pins loses that wire and is routed again in a corridor
# around its pins on the trunk layers, with every other net held. The global route of run N22 sent the lane branch's
# net from the east pair's first buffer to its second (362 um apart) over the north edge of the die, 3,685 um of wire,
# which the trunk route followed; the east lanes' clock pins arrived 0.9 ns after the west ones. A trunk net is
# detoured when its wire is longer than DETOUR_RATIO times the half perimeter of its pins plus DETOUR_SLACK_UM.
read_db $result_dir/$::env(DETOUR_INPUT).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report $report_dir/$::env(DETOUR_OUTPUT).rpt
set handle [open $report w]

proc pin_span {net} {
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
  }
  return [list $x1 $y1 $x2 $y2]
}

# wire length as the sum of the longer sides of the wire's segments (the database's own length reaches Tcl as a
# pointer)
proc wire_length {wire} {
  set length 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    }
  }
  return $length
}

set trunk [trunk_nets $block $::env(CLOCK_PIN)]
set detoured {}
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk net [$net getName] has no wire"
  }
  lassign [pin_span $net] x1 y1 x2 y2
  set span [expr {($x2 - $x1) + ($y2 - $y1)}]
  set length [wire_length $wire]
  if {$length > $::env(DETOUR_RATIO) * $span + [dbu $::env(DETOUR_SLACK_UM)]} {
    lappend detoured $net
    puts $handle [format "detoured %s wire %.1f um, pins' half perimeter %.1f um" [$net getName] \
      [microns $length] [microns $span]]
  }
}
puts $handle "trunk_nets [llength $trunk] detoured [llength $detoured]"
flush $handle

if {[llength $detoured]} {
  remove_fillers
  set names [dict create]
  foreach net $detoured {
    dict set names [$net getName] 1
    odb::dbWire_destroy [$net getWire]
  }
  set held {}
  foreach net $trunk {
    if {![dict exists $names [$net getName]]} {
      lappend held $net
    }
  }
  set frozen [freeze_trunks $held]

  # Guides: the pins' boxes grown by 2 um on Metal1 to Metal3, for access, and the pins' span grown by
  # DETOUR_CORRIDOR_UM on Metal4 to the top clock layer. The other nets keep the guides of the last route.
  set bottom [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 0]] getRoutingLevel]
  set top [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 1]] getRoutingLevel]
  set access [dbu 2.0]
  set corridor [dbu $::env(DETOUR_CORRIDOR_UM)]
  foreach net $detoured {
    $net clearGuides
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      for {set level 1} {$level < $bottom} {incr level} {
        set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
          [odb::new_Rect [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
            [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]] 0]
        $guide setIsConnectedToTerm 1
      }
    }
    lassign [pin_span $net] x1 y1 x2 y2
    for {set level $bottom} {$level <= $top} {incr level} {
      set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
        [$tech findRoutingLayer [expr {min($level + 1, $top)}]] \
        [odb::new_Rect [expr {int($x1 - $corridor)}] [expr {int($y1 - $corridor)}] \
          [expr {int($x2 + $corridor)}] [expr {int($y2 + $corridor)}]] 0]
      $guide setIsConnectedToTerm 1
    }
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
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route \
    -output_drc $report_dir/$::env(DETOUR_OUTPUT)_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  thaw_trunks $frozen

  foreach net $detoured {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk net [$net getName] was not routed again"
    }
    $net setWireType FIXED
    set low [llength [low_segments $net $bottom [dbu 2.0]]]
    puts $handle [format "routed again %s wire %.1f um, %d segments below %s" [$net getName] \
      [microns [wire_length $wire]] $low [lindex [split $::env(CLOCK_LAYERS) -] 0]]
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  file copy -force $report_dir/$::env(DETOUR_INPUT)_drc.rpt $report_dir/$::env(DETOUR_OUTPUT)_drc.rpt
}
close $handle
write_db $result_dir/$::env(DETOUR_OUTPUT).odb

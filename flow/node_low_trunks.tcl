source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# Trunk nets left below the clock layers by a later stage, routed again one pass to a session: a second detailed
# route in the session after freeze_trunks stopped on DRT-0053 (first try of run N25). The router may leave its
# guides for a short jog, so the layer of each low segment found by a pass stays closed around it (LOW_TRUNK_CLOSED).
set db $result_dir/$::env(LOW_TRUNK_DB).odb
set pass $::env(LOW_TRUNK_PASS)
set report $report_dir/$::env(LOW_TRUNK_DB).rpt
set closed_file $report_dir/$::env(LOW_TRUNK_CLOSED)
read_db $db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc trunks_below {} {
  set low {}
  foreach net [trunk_nets [ord::get_db_block] $::env(CLOCK_PIN)] {
    set segments [low_segments $net 4 [dbu 2.0]]
    if {[llength $segments]} {
      lappend low [list $net $segments]
    }
  }
  return $low
}
proc low_summary {low} {
  return [join [lmap item $low {format "%s:%d" [[lindex $item 0] getName] [llength [lindex $item 1]]}]]
}

set low [trunks_below]
set handle [open $report a]
puts $handle "pass $pass trunk_nets_below_metal4_before [llength $low] [low_summary $low]"
close $handle
if {![llength $low]} {
  exit
}

set closed {}
if {[file exists $closed_file]} {
  set handle [open $closed_file]
  set closed [read $handle]
  close $handle
}
set names [dict create]
foreach item $low {
  lassign $item net segments
  dict set names [$net getName] 1
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    lappend closed [list [$layer getName] $x1 $y1 $x2 $y2]
  }
}
set handle [open $closed_file w]
puts $handle $closed
close $handle

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set frozen [freeze_trunks [lmap net [trunk_nets $block $::env(CLOCK_PIN)] {
  if {[dict exists $names [$net getName]]} continue
  set net
}]]
set bottom [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 0]] getRoutingLevel]
set top [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 1]] getRoutingLevel]
set access [dbu 1.0]
set corridor [dbu $::env(LOW_TRUNK_CORRIDOR_UM)]
foreach item $low {
  set net [lindex $item 0]
  odb::dbWire_destroy [$net getWire]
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
      set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
        [$tech findRoutingLayer [expr {$level + 1}]] [odb::new_Rect [expr {[$box xMin] - $access}] \
        [expr {[$box yMin] - $access}] [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]] 0]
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
# Each closed segment's layer is closed across its direction within LOW_TRUNK_CLOSE_UM of it, and 0.5 um along,
# except where other nets' wires or the pins of the nets routed again lie. Closing the segment alone moved it by one
# track in the first try of run N25, and closing Metal2 and Metal3 over other nets' wires left 1,400 violations.
set band_half [dbu $::env(LOW_TRUNK_CLOSE_UM)]
set along [dbu 0.5]
set spacing [dbu 0.3]
set bands {}
foreach box $closed {
  lassign $box layer x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    lappend bands [list $layer [expr {$x1 - $along}] [expr {$y1 - $band_half}] [expr {$x2 + $along}] [expr {$y2 + $band_half}]]
  } else {
    lappend bands [list $layer [expr {$x1 - $band_half}] [expr {$y1 - $along}] [expr {$x2 + $band_half}] [expr {$y2 + $along}]]
  }
}
proc band_of {layer x1 y1 x2 y2} {
  set found {}
  foreach band $::bands {
    lassign $band name u1 v1 u2 v2
    if {$name eq $layer && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      lappend found $band
    }
  }
  return $found
}
set keep [dict create]
foreach band $bands {
  dict set keep $band {}
}
foreach item $low {
  foreach iterm [[lindex $item 0] getITerms] {
    set box [$iterm getBBox]
    foreach band $bands {
      dict lappend keep $band [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
  }
}
foreach net [$block getNets] {
  if {[dict exists $names [$net getName]]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      foreach band [band_of [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {
        dict lappend keep $band [list [expr {[$sbox xMin] - $spacing}] [expr {[$sbox yMin] - $spacing}] \
          [expr {[$sbox xMax] + $spacing}] [expr {[$sbox yMax] + $spacing}]]
      }
    }
  }
  if {[$net getWire] eq "NULL"} continue
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach band $bands {
      lassign $band name u1 v1 u2 v2
      if {[$box xMin] < $u2 && $u1 < [$box xMax] && [$box yMin] < $v2 && $v1 < [$box yMax]} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {!$near} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          set x1 [expr {[$point getX] + [$box xMin]}]
          set y1 [expr {[$point getY] + [$box yMin]}]
          set x2 [expr {[$point getX] + [$box xMax]}]
          set y2 [expr {[$point getY] + [$box yMax]}]
          foreach band [band_of [$layer getName] $x1 $y1 $x2 $y2] {
            dict lappend keep $band [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
              [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
          }
        }
      } else {
        foreach band [band_of [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          dict lappend keep $band [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
            [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
        }
      }
    }
  }
}
set blockages {}
dict for {band boxes} $keep {
  lassign $band layer x1 y1 x2 y2
  foreach rect [rect_complement [odb::new_Rect $x1 $y1 $x2 $y2] $boxes] {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect]
  }
}
puts "closed below the clock layers: [llength $blockages] rectangles in [llength $bands] bands"

detailed_route \
  -output_drc $report_dir/$::env(LOW_TRUNK_DB)_${pass}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
thaw_trunks $frozen

set unrouted {}
foreach name [dict keys $names] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set low [trunks_below]
set handle [open $report a]
puts $handle "pass $pass closed_segments [llength $closed] unrouted [llength $unrouted]\
  [join $unrouted]\
  trunk_nets_below_metal4_after [llength $low] [low_summary $low]"
close $handle
write_db $db

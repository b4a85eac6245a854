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
    set reaches_partition 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[info exists ::env(PARTITION_MASTER)] && [$master getName] eq $::env(PARTITION_MASTER)} {
          set reaches_partition 1
        } else {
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
    if {$reaches_partition || ($loads && $only_buffers)} {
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

# the die less a set of boxes, as rectangles in horizontal bands
proc rect_complement {die boxes} {
  set edges [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend edges [expr {max([$die yMin], min([$die yMax], $y1))}] [expr {max([$die yMin], min([$die yMax], $y2))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges [expr {$index + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 < $high && $y2 > $low} {
        lappend spans [list [expr {max($x1, [$die xMin])}] [expr {min($x2, [$die xMax])}]]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start > $x} {
        lappend rects [list $x $low $start $high]
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $low [$die xMax] $high]
    }
  }
  return $rects
}

# Clock trunk nets are routed before any other net, with the guides of every other net set aside, so that the router
# keeps them on the trunk layers of their own guides. Routed with every net at once, clk_north_tap_net left its guides
# for a 139 um run on Metal3 along bank 0 (run L31). The guides go back afterwards, and the full route keeps the
# trunk wires as it finds them.
proc route_trunks_first {clock_pin drc_report iterations growth} {
  set block [ord::get_db_block]
  set trunk [dict create]
  foreach net [trunk_nets $block $clock_pin] {
    dict set trunk [$net getName] 1
  }
  set saved {}
  foreach net [$block getNets] {
    if {[dict exists $trunk [$net getName]] || [$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      lappend saved $net $guides
      $net clearGuides
    }
  }
  puts "trunk nets routed first: [dict size $trunk], guides of [expr {[llength $saved] / 2}] nets set aside"

  # Metal1 to Metal3 are closed outside the pins of the trunk, grown by 1 um, so that the router rises to the trunk
  # layers at each pin. Alone, it still ran 61 pin-access wires past the 2 um stub allowance (run L31), and with the
  # cells open rather than their pins, it joined neighbouring trunk buffers on Metal3.
  set holes {}
  foreach name [dict keys $trunk] {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lappend holes [list [expr {[$box xMin] - $growth}] [expr {[$box yMin] - $growth}] \
        [expr {[$box xMax] + $growth}] [expr {[$box yMax] + $growth}]]
    }
  }
  set blockages {}
  foreach rect [rect_complement [$block getDieArea] $holes] {
    foreach layer {Metal1 Metal2 Metal3} {
      lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$rect]
    }
  }

  # Metal4 is closed over the macros too, whose supply pins run there: two lane tap nets dropped onto a bank's edge
  # and shorted against them (run L32). No trunk net reaches a macro pin.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && (![info exists ::env(PARTITION_MASTER)] ||
        [[$inst getMaster] getName] ne $::env(PARTITION_MASTER))} {
      set box [$inst getBBox]
      lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # Fixed wires, which the full route and the repair stage route around. A trunk net that this route left in a
  # violation loses its wire and goes to the full route with the rest (run L32: two tap nets shorted against the
  # banks' Metal4 supply pins).
  set violating [dict create]
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $trunk [string range $source 4 end]]} {
        dict set violating [string range $source 4 end] 1
      }
    }
  }
  close $handle
  foreach name [dict keys $trunk] {
    set net [$block findNet $name]
    if {[dict exists $violating $name]} {
      odb::dbWire_destroy [$net getWire]
    } else {
      $net setWireType FIXED
    }
  }
  puts "trunk nets fixed: [expr {[dict size $trunk] - [dict size $violating]}], left to the full route:\
    [join [dict keys $violating]]"
  foreach {net guides} $saved {
    foreach guide $guides {
      lassign $guide layer via_layer box congested term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
}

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

# guides of a net as a list, and back
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $term
    $restored setIsJumper $jumper
  }
}

# Sets aside the guides of every ordinary net not named in keep, so that the router routes only those; returns what
# restore_guides needs.
proc set_aside_guides {block keep} {
  set saved {}
  foreach net [$block getNets] {
    if {[dict exists $keep [$net getName]] || [$net isSpecial]} continue
    set guides [guide_list $net]
    if {[llength $guides]} {
      lappend saved $net $guides
      $net clearGuides
    }
  }
  return $saved
}

# Metal1 to Metal3 are closed outside the given pins, grown by growth, so that the router rises to the trunk layers at
# each pin. Metal4 is closed over the macros, whose supply pins run there (run L32: two lane tap nets dropped onto a
# bank's edge and shorted against them), and Metal5 too: the lane's shared tap net ran on Metal5 over bank 1, free of
# the rails' via pads, changed tracks there on Metal4 and shorted against a bank supply pin in both trunk routes and
# the full route (run L36). No trunk net reaches a macro pin. Returns the blockages.
proc close_below_trunks {block iterms growth {wide {}} {wide_growth 0}} {
  set holes {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set grown $growth
    if {[dict exists $wide [[$iterm getNet] getName]]} {
      set grown $wide_growth
    }
    lappend holes [list [expr {[$box xMin] - $grown}] [expr {[$box yMin] - $grown}] \
      [expr {[$box xMax] + $grown}] [expr {[$box yMax] + $grown}]]
  }
  set blockages {}
  foreach rect [rect_complement [$block getDieArea] $holes] {
    foreach layer {Metal1 Metal2 Metal3} {
      lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$rect]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && (![info exists ::env(PARTITION_MASTER)] ||
        [[$inst getMaster] getName] ne $::env(PARTITION_MASTER))} {
      set box [$inst getBBox]
      foreach layer {Metal4 Metal5} {
        lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $blockages
}

# names among those given that the router's violation report lists
proc reported_nets {drc_report names} {
  set violating [dict create]
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $names [string range $source 4 end]]} {
        dict set violating [string range $source 4 end] 1
      }
    }
  }
  close $handle
  return $violating
}

# For each net in names that the given report lists, the other nets that share its violations, as a dict of lists
proc violation_pairs {drc_report names} {
  set pairs [dict create]
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    foreach net $nets {
      if {![dict exists $names $net]} continue
      if {![dict exists $pairs $net]} {
        dict set pairs $net {}
      }
      foreach other $nets {
        if {$other ne $net} {
          dict lappend pairs $net $other
        }
      }
    }
  }
  close $handle
  return $pairs
}

# Clock trunk nets are routed before any other net, with the guides of every other net set aside, so that the router
# keeps them on the trunk layers of their own guides. Routed with every net at once, clk_north_tap_net left its guides
# for a 139 um run on Metal3 along bank 0 (run L31). The guides go back afterwards. With the cells open rather than
# the trunk's pins, the router joined neighbouring trunk buffers on Metal3; with only the pins open, it still ran 61
# pin-access wires past the 2 um stub allowance (run L31) until the openings were the pins grown by 1 um.
proc route_trunks_first {clock_pin drc_report iterations growth} {
  set block [ord::get_db_block]
  set trunk [dict create]
  set iterms {}
  foreach net [trunk_nets $block $clock_pin] {
    dict set trunk [$net getName] 1
    lappend iterms {*}[$net getITerms]
  }
  set saved [set_aside_guides $block $trunk]
  puts "trunk nets routed first: [dict size $trunk], guides of [expr {[llength $saved] / 2}] nets set aside"
  set blockages [close_below_trunks $block $iterms $growth]
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # A trunk net that this route left in a violation loses its wire and goes to the second trunk route (run L32: two
  # tap nets shorted against the banks' Metal4 supply pins). The others are marked fixed, which tells the later
  # stages which trunk nets to hold.
  set violating [reported_nets $drc_report $trunk]
  foreach name [dict keys $trunk] {
    set net [$block findNet $name]
    if {[dict exists $violating $name]} {
      odb::dbWire_destroy [$net getWire]
    } else {
      $net setWireType FIXED
    }
  }
  puts "trunk nets fixed: [expr {[dict size $trunk] - [dict size $violating]}], left to the second trunk route:\
    [join [dict keys $violating]]"
  foreach {net guides} $saved {
    restore_guides $net $guides
  }
}

# The detailed router rips up wires of any type where it mends a violation, and routes them again on any layer: the
# full route took two fixed north-band trunk nets of the lane down to Metal3, and the repair rounds six more segments
# (run L34). A trunk net is therefore handed to the router as a special net, whose wires it reads as fixed shapes of
# that net and never routes, and made an ordinary net again afterwards. A copy of each shape of its wire goes into a
# special wire for the router to see. The wire itself is detached from the net meanwhile, since the router's
# write-back dropped the wires of special nets, and its guides are set aside, since the router reads the guides of a
# special net too and stops on them (DRT-0218).
set ::frozen_guides [dict create]
set ::frozen_wires [dict create]

# The rectangles of the named nets' wires (the router's patches), which the wire path iterator leaves out, read from
# a DEF of the block: held without them, the lane's trunk nets met seven other nets on their patches (run L36,
# shorts in sign-off's LVS), since the router did not see them.
proc wire_patches {names} {
  set file [file join $::env(REPORT_DIR) trunk_patches.def]
  write_def $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set patches [dict create]
  set in_nets 0
  set current ""
  foreach line [split $text "\n"] {
    if {!$in_nets} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [[ord::get_db_block] getDbUnitsPerMicron]} {
        error "wire_patches: DEF units $units differ from the database's"
      }
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $names $name] ? $name : ""}]
    }
    if {$current eq ""} continue
    foreach {-> layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
        {(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend patches $current [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $patches
}

proc freeze_trunks {nets} {
  set frozen {}
  set names [dict create]
  foreach net $nets {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      dict set names [$net getName] 1
    }
  }
  set patches [wire_patches $names]
  set patch_count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        # the router reads a special wire's rectangle as a path of even width, and stops on one odd both ways
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
          incr x2
        }
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
        incr patch_count
      }
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
      }
    }
    dict set ::frozen_guides [$net getName] [guide_list $net]
    $net clearGuides
    dict set ::frozen_wires [$net getName] $wire
    $wire detach
    $net setSpecial
    lappend frozen $net
  }

  # The router's write-back stopped on the access points stored with the database (signal 11 in
  # dbITerm::setAccessPoint) once special nets held cell pins. It finds every access point again before it routes.
  if {[llength $frozen]} {
    foreach access_point [[ord::get_db_block] getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }
  }
  puts "trunk nets held: [llength $frozen], with $patch_count patches"
  return $frozen
}

proc thaw_trunks {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $::frozen_wires [$net getName]] attach $net
    restore_guides $net [dict get $::frozen_guides [$net getName]]
  }
}

# The openings of the given nets' pins, grown by growth
proc pin_openings {net growth} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $growth}] [expr {[$box yMin] - $growth}] \
      [expr {[$box xMax] + $growth}] [expr {[$box yMax] + $growth}]]
  }
  return $boxes
}

# Of the given nets in their order, those whose pin openings lie at least gap from the openings of every net taken
# before them. Taken together, the openings of neighbouring nets' pins join into channels below Metal4: in the second
# trunk route of run N16, clk_banks_delay6_net and clk_banks_delay12_net ran 6.3 um on Metal2 from one delay buffer to
# the next through the opening of clk_banks_delay15_net's driver, which sat in the row between them.
proc apart_in_openings {nets growth gap {wide {}} {wide_growth 0}} {
  set taken {}
  set boxes {}
  foreach net $nets {
    set mine [pin_openings $net [expr {[dict exists $wide [$net getName]] ? $wide_growth : $growth}]]
    set near 0
    foreach box $mine {
      lassign $box x1 y1 x2 y2
      foreach other $boxes {
        lassign $other u1 v1 u2 v2
        if {$x1 < $u2 + $gap && $u1 < $x2 + $gap && $y1 < $v2 + $gap && $v1 < $y2 + $gap} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {!$near} {
      lappend taken $net
      lappend boxes {*}$mine
    }
  }
  return $taken
}

# A trunk net left in a violation is routed again inside the box of its pins when that box clears every macro. Its
# global route can cross a macro on Metal5, which the trunk routes close there, and the passes then repeat the same
# violation: clk_north_tap_net's route dipped 52 um into bank 0 to get past the north band's busy rows and shorted
# against the bank's supply pins in every pass of run L38. Returns 1 when the guides were replaced.
proc box_guides {net growth} {
  set block [ord::get_db_block]
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin] - $growth)}]
    set y1 [expr {min($y1, [$box yMin] - $growth)}]
    set x2 [expr {max($x2, [$box xMax] + $growth)}]
    set y2 [expr {max($y2, [$box yMax] + $growth)}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
      return 0
    }
  }
  set tech [ord::get_db_tech]
  set top [[$tech findLayer [lindex [split $::env(CLOCK_LAYERS) -] 1]] getRoutingLevel]
  $net clearGuides
  for {set level 1} {$level <= $top} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set above [$tech findRoutingLayer [expr {min($level + 1, $top)}]]
    set guide [odb::dbGuide_create $net $layer $above [odb::new_Rect [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]] 0]
    $guide setIsConnectedToTerm 1
  }
  puts "trunk net [$net getName] routed inside the box of its pins"
  return 1
}

# A second trunk route, in sessions of its own, for the trunk nets that the first left in a violation or below
# Metal4. The first route opens Metal1 to Metal3 around the pins of every trunk net at once, so that a net can pass on
# Metal3 through the opening of a neighbouring cell's pin: at the top, 21 segments from 2.6 to 7.4 um joined
# abutting trunk buffers so (run N13). Here each pass routes only nets whose pin openings lie apart, with only their
# pins open, and holds the other trunk nets; the nets left over wait unrouted for the next pass, in a session of its
# own. A held trunk net that shared a violation of the previous route with a net routed again is routed again too,
# together with it and ahead of the rest: in run N17, clk_banks_delay13_net shorted on Metal4 against the held
# clk_banks_delay4_net over a delay buffer's input in every pass, and as the first net of each pass kept its two
# neighbours waiting. A net whose violation of the previous route involved no other trunk net goes last, with
# openings twice as wide: in N17, clk_banks_delay14_net failed on Metal3 spacing to the edge of its opening in five
# passes and kept clk_banks_delay15_net waiting, and the full route took both along Metal3 for 9.1 and 5.8 um. A net
# still in a violation or unrouted after the last pass goes to the full route.
proc route_low_trunks {clock_pin previous_report drc_report iterations growth floor} {
  set block [ord::get_db_block]
  set retry {}
  set held {}
  foreach net [trunk_nets $block $clock_pin] {
    if {[$net getWire] eq "NULL"} {
      lappend retry $net
    } elseif {[llength [low_segments $net $floor [expr {2 * $growth}]]]} {
      odb::dbWire_destroy [$net getWire]
      lappend retry $net
    } else {
      lappend held $net
    }
  }
  set names [dict create]
  foreach net $retry {
    dict set names [$net getName] 1
  }
  set held_names [dict create]
  foreach net $held {
    dict set held_names [$net getName] $net
  }
  set pairs [violation_pairs $previous_report $names]
  set first {}
  set rest {}
  set cramped {}
  set wide [dict create]
  set partners [dict create]
  foreach net $retry {
    if {![dict exists $pairs [$net getName]]} {
      lappend rest $net
      continue
    }
    set others [lmap other [dict get $pairs [$net getName]] {
      if {![dict exists $held_names $other]} continue
      set other
    }]
    if {[llength $others]} {
      lappend first $net
      foreach other $others {
        dict set partners $other 1
      }
    } else {
      lappend cramped $net
      dict set wide [$net getName] 1
    }
  }
  set released {}
  set kept {}
  foreach net $held {
    if {[dict exists $partners [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      lappend released $net
    } else {
      lappend kept $net
    }
  }
  set held $kept
  if {[llength $released]} {
    puts "trunk nets released from hold beside a violation of the previous route: [llength $released]\
      ([join [lmap net $released {$net getName}]])"
  }
  if {[llength $cramped]} {
    puts "trunk nets in a violation of the previous route with no trunk net, routed last with openings of\
      [expr {2 * $growth / double([[ord::get_db_block] getDbUnitsPerMicron])}] um: [llength $cramped]\
      ([join [lmap net $cramped {$net getName}]])"
  }
  set retry [concat $first $released $rest $cramped]
  set waiting [llength $retry]
  set retry [apart_in_openings $retry $growth $growth $wide [expr {2 * $growth}]]
  puts "trunk nets routed again: [llength $retry] ([join [lmap net $retry {$net getName}]]); left unrouted for the\
    next pass: [expr {$waiting - [llength $retry]}]"
  if {![llength $retry]} {
    return
  }
  set frozen [freeze_trunks $held]
  set names [dict create]
  set iterms {}
  foreach net $retry {
    dict set names [$net getName] 1
    lappend iterms {*}[$net getITerms]
  }
  set global_guides [dict create]
  foreach net $retry {
    if {![dict exists $pairs [$net getName]]} continue
    set guides [guide_list $net]
    if {[box_guides $net $growth]} {
      dict set global_guides [$net getName] $guides
    }
  }
  set saved [set_aside_guides $block $names]
  set blockages [close_below_trunks $block $iterms $growth $wide [expr {2 * $growth}]]
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  thaw_trunks $frozen
  set violating [reported_nets $drc_report $names]
  set still_low 0
  foreach net $retry {
    if {[dict exists $violating [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } else {
      $net setWireType FIXED
      if {[llength [low_segments $net $floor [expr {2 * $growth}]]]} {
        incr still_low
      }
    }
  }
  dict for {name guides} $global_guides {
    if {[dict exists $violating $name]} {
      set net [$block findNet $name]
      $net clearGuides
      restore_guides $net $guides
    }
  }
  puts "trunk nets routed again: clean [expr {[llength $retry] - [dict size $violating]}], of them still below\
    Metal4 $still_low; in a violation: [join [dict keys $violating]]"
  foreach {net guides} $saved {
    restore_guides $net $guides
  }
}

# Of the given trunk nets, those with no wire below floor within margin of one of the given cells. The router sees no
# conflict between a held net and a cell's pins, both being fixed to it, so a trunk net beside a cell that the
# repair added, resized or moved is left to the router as an ordinary net.
proc trunks_clear_of {nets insts margin floor} {
  set tile 20000
  set grid [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
        dict lappend grid $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set clear {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level >= $floor} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set i [expr {$x1 / $tile}]} {!$near && $i <= $x2 / $tile} {incr i} {
          for {set j [expr {$y1 / $tile}]} {!$near && $j <= $y2 / $tile} {incr j} {
            if {![dict exists $grid $i,$j]} continue
            foreach box [dict get $grid $i,$j] {
              lassign $box u1 v1 u2 v2
              if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if {!$near} {
      lappend clear $net
    }
  }
  return $clear
}

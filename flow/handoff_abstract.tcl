read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set clearance [expr {round(0.24 * $units)}]

# pins by edge, each as the span along its edge and its depth
set edge_pins {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        error "[$bterm getName] is not on an edge of [$block getName]"
      }
      set expected [expr {$edge in {north south} ? "Metal4" : "Metal3"}]
      if {$layer ne $expected} {
        error "[$bterm getName] is on $layer, the abstract expects $expected pins on the $edge edge"
      }
      if {$edge in {north south}} {
        dict lappend edge_pins $edge [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
          [expr {[$box getDY] + $clearance}]]
      } else {
        dict lappend edge_pins $edge [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}] \
          [expr {[$box getDX] + $clearance}]]
      }
    }
  }
}

# The block's own obstructions on the reserved Metal4 tracks only keep its router off them, so they are left out.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal4 && [$box getDX] == [$metal4 getWidth]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# the top routes signals up to TopMetal1, so every routing layer but Metal3, Metal4 and TopMetal2 closes outright
foreach layer {Metal1 Metal2 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# closes a band of a layer along x (a strip between y_low and y_high) or along y, except at the openings
proc close_band {layer axis low high cross_low cross_high openings} {
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening open_low open_high
    if {$open_low > $low} {
      close_rect $layer $axis $low [expr {min($open_low, $high)}] $cross_low $cross_high
    }
    set low [expr {max($low, $open_high)}]
  }
  if {$low < $high} {
    close_rect $layer $axis $low $high $cross_low $cross_high
  }
}

proc close_rect {layer axis low high cross_low cross_high} {
  if {$axis eq "x"} {
    odb::dbObstruction_create $::block $layer $low $cross_low $high $cross_high
  } else {
    odb::dbObstruction_create $::block $layer $cross_low $low $cross_high $high
  }
}

proc strip_depth {pins} {
  set depth 0
  foreach pin $pins {
    set depth [expr {max($depth, [lindex $pin 2])}]
  }
  return $depth
}

# Metal3 closed except at the west and east pins
set west [strip_depth [dict get $edge_pins west]]
set east [strip_depth [dict get $edge_pins east]]
close_rect $metal3 x [expr {[$die xMin] + $west}] [expr {[$die xMax] - $east}] [$die yMin] [$die yMax]
if {$west} {
  close_band $metal3 y [$die yMin] [$die yMax] [$die xMin] [expr {[$die xMin] + $west}] [dict get $edge_pins west]
}
if {$east} {
  close_band $metal3 y [$die yMin] [$die yMax] [expr {[$die xMax] - $east}] [$die xMax] [dict get $edge_pins east]
}

# Metal4 closed between the reserved tracks, and open at the north and south pins
set reserved_pitch [expr {round(2.4 * $units)}]
set slot_half [expr {[$metal4 getWidth] / 2 + $clearance}]
set tracks {}
set slots {}
for {set x [$die xMin]} {$x <= [$die xMax]} {incr x $reserved_pitch} {
  lappend tracks $x
  lappend slots [list [expr {$x - $slot_half}] [expr {$x + $slot_half}]]
}
set north [strip_depth [dict get $edge_pins north]]
set south [strip_depth [dict get $edge_pins south]]
close_band $metal4 x [$die xMin] [$die xMax] [expr {[$die yMin] + $south}] [expr {[$die yMax] - $north}] $slots
close_band $metal4 x [$die xMin] [$die xMax] [$die yMin] [expr {[$die yMin] + $south}] \
  [concat $slots [dict get $edge_pins south]]
close_band $metal4 x [$die xMin] [$die xMax] [expr {[$die yMax] - $north}] [$die yMax] \
  [concat $slots [dict get $edge_pins north]]

# The top's SRAMs own every Metal4 track over them. A partition's abstract closes the tracks over its own SRAMs, and
# those closures are allowed below.
set allowed {}
set wire_half [expr {[$metal4 getWidth] / 2 + round(0.21 * $units)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $::env(HANDOFF_SRAMS)} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend allowed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed in [$inst getOrient], and the track check expects partitions in R0"
  }
  lassign [$inst getOrigin] x y
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $metal4} {
      lappend allowed [list [expr {[$obstruction xMin] + $x}] [expr {[$obstruction yMin] + $y}] \
        [expr {[$obstruction xMax] + $x}] [expr {[$obstruction yMax] + $y}]]
    }
  }
}

write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)

# reserved tracks open in the written LEF
set handle [open $::env(HANDOFF_LEF)]
set layer ""
set in_obstructions 0
set closed {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstructions && $layer eq "Metal4" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    lappend closed [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  }
}
close $handle

# spans along y that the rects cover on each reserved track, merged, by track number
proc track_spans {rects half} {
  set origin [$::die xMin]
  set spans {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set first [expr {($x1 - $half - $origin) / $::reserved_pitch + 1}]
    set last [expr {-(($origin - $x2 - $half) / $::reserved_pitch) - 1}]
    for {set track $first} {$track <= $last} {incr track} {
      dict lappend spans $track [list $y1 $y2]
    }
  }
  set merged {}
  dict for {track list} $spans {
    set joined {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span low high
      if {[llength $joined] && $low <= [lindex $joined end 1]} {
        lset joined end 1 [expr {max([lindex $joined end 1], $high)}]
      } else {
        lappend joined $span
      }
    }
    dict set merged $track $joined
  }
  return $merged
}

set closed_spans [track_spans $closed $wire_half]
set allowed_spans [track_spans $allowed 1]
set full_height 0
set beside_srams 0
set blocked {}
for {set track 0} {$track < [llength $tracks]} {incr track} {
  set x [lindex $tracks $track]
  if {$x - $wire_half < [$die xMin] || $x + $wire_half > [$die xMax]} {
    continue
  }
  if {![dict exists $closed_spans $track]} {
    incr full_height
    continue
  }
  set permitted [expr {[dict exists $allowed_spans $track] ? [dict get $allowed_spans $track] : {}}]
  set outside 0
  foreach closure [dict get $closed_spans $track] {
    lassign $closure low high
    set covered 0
    foreach span $permitted {
      if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      set outside 1
    }
  }
  if {$outside} {
    lappend blocked [format %.2f [expr {double($x) / $units}]]
  } else {
    incr beside_srams
  }
}

set report [open $::env(HANDOFF_LEF_REPORT) w]
puts $report "size_um [format %.2f [expr {double([$die dx]) / $units}]] [format %.2f [expr {double([$die dy]) / $units}]]"
foreach edge {north south west east} {
  puts $report "${edge}_pins [llength [dict get $edge_pins $edge]]"
}
puts $report "reserved_tracks_open_full_height $full_height"
puts $report "reserved_tracks_open_beside_srams $beside_srams"
puts $report "reserved_tracks_blocked [llength $blocked] $blocked"
close $report
if {[llength $blocked]} {
  error "[llength $blocked] reserved Metal4 tracks are closed in the abstract outside the SRAMs, first at x = [lindex $blocked 0] um"
}

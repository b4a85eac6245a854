# Repeaters in the corridor for nets that would cross a delay-line bank.
#
# The banks block Metal1 to Metal4 over most of the lane's width, so the north band, the shared band and the south
# band meet only in the corridor west of the stack. The placement stage splits every crossing at the band "doors"
# (corridor.py), but the buffers that the resizer adds later, and cells that it moves, make new nets whose pins lie
# on both sides of a bank. The global router then routes them straight over the bank, where they short against the
# banks' Metal4 supply stripes (runs L27 and L28: 12 to 21 such nets). This pass finds every signal net with a load
# whose box with its driver overlaps a bank, and routes it through the corridor: one repeater at the source band's
# door, unless the driver already stands in the corridor, and one at each target band's door for the loads that do
# not. The port stays on the net that its driver drives, so a port's net keeps one driver.

proc bank_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 2} {
    error "expected two delay-line banks, found [llength $boxes]"
  }
  return [lsort -integer -index 1 $boxes]
}

proc split_bank_crossings {prefix} {
  set block [ord::get_db_block]
  lassign [bank_boxes] lower upper
  set halo [dbu $::env(MACRO_HALO)]
  set corridor_edge [expr {min([lindex $lower 0], [lindex $upper 0]) - $halo}]
  set core [$block getCoreArea]
  # the same door heights as the placement stage, the shared band's at the edge that faces the other band
  set doors [dict create \
    north [expr {[lindex $upper 3] + $halo + [dbu 2]}] \
    shared [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}] \
    shared_north [expr {[lindex $upper 1] - $halo - [dbu 6]}] \
    shared_south [expr {[lindex $lower 3] + $halo + [dbu 2]}] \
    south [expr {[lindex $lower 1] - $halo - [dbu 6]}]]
  set master [[ord::get_db] findMaster $::env(CORRIDOR_BUFFER)]
  set columns [expr {max(1, ($corridor_edge - [$core xMin]) / (4 * [$master getWidth]))}]
  set column_width [expr {($corridor_edge - [$core xMin]) / $columns}]

  set count 0
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set drivers {}
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK}} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$clocked} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $bterm
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} continue
    set driver [lindex $drivers 0]
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]

    # loads whose box with the driver overlaps a bank, by the band they lie in
    set crossing [dict create]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      if {!$found} {
        set lbox [[$iterm getInst] getBBox]
        set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
        set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
      }
      # a bank's own pins lie on its edge, inside the box that is tested
      set over 0
      foreach bank [list $lower $upper] {
        lassign [lmap value $bank sign {1 1 -1 -1} {expr {$value + $sign * [dbu 1]}}] bx0 by0 bx1 by1
        if {max($dx, $lx) > $bx0 && min($dx, $lx) < $bx1 && max($dy, $ly) > $by0 && min($dy, $ly) < $by1} {
          set over 1
        }
      }
      if {!$over} continue
      if {$lx < $corridor_edge} {
        set band corridor
      } elseif {$ly >= [lindex $upper 3]} {
        set band north
      } elseif {$ly <= [lindex $lower 1]} {
        set band south
      } else {
        set band shared
      }
      dict lappend crossing $band $iterm
    }
    if {[dict size $crossing] == 0} continue
    incr split

    set x [expr {[$core xMin] + ($split % $columns) * $column_width}]
    # The source's side: a driver in the corridor beside a bank counts with the band that the corridor there joins,
    # and a bank's own output pin with the shared band that it faces.
    if {$dy >= [lindex $upper 3]} {
      set source north
    } elseif {$dy <= [lindex $lower 1]} {
      set source south
    } elseif {$dx >= $corridor_edge} {
      set source shared
    } elseif {$dy >= [lindex $upper 1]} {
      set source north
    } elseif {$dy <= [lindex $lower 3]} {
      set source south
    } else {
      set source shared
    }
    set driven $net
    if {$dx >= $corridor_edge} {
      set door shared
      if {$source eq "shared" && [llength [dict keys $crossing]] == 1 && [dict keys $crossing] in {north south}} {
        set door shared_[dict keys $crossing]
      }
      set door_y [dict get $doors [expr {$source eq "shared" ? $door : $source}]]
      set driven [door_repeater $block $master ${prefix}_$count $driven $x $door_y]
      incr count
    }
    dict for {band pins} $crossing {
      set target $driven
      if {$band ne "corridor"} {
        set door $band
        if {$band eq "shared" && $source in {north south}} {
          set door shared_$source
        }
        set target [door_repeater $block $master ${prefix}_$count $driven $x [dict get $doors $door]]
        incr count
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $target
      }
    }
  }
  puts "bank crossings: $split nets split with $count repeaters"
  return [list $split $count]
}

proc door_repeater {block master name input_net x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# The corridor carries every crossing as well as its own cells' nets. The global route overflowed it by one or two
# tracks a tile at the shared band, where the detailed router then left no violation (run L28: all lay over the
# banks), and with the crossings that this pass adds it overflowed onto the banks (run L29). Metal2 keeps more of its
# tracks in the corridor than elsewhere: the layer's reduction is the corridor's, and a region east of the corridor
# brings the rest of the lane back to the global one. A region's reduction applies to what the layer's has left.
# Metal3 keeps 11 tracks a tile at the corridor mouth, where 8 left the global route 3 short (run L39c).
proc lane_routing_adjustments {} {
  set block [ord::get_db_block]
  lassign [bank_boxes] lower upper
  set core [$block getCoreArea]
  set edge [expr {min([lindex $lower 0], [lindex $upper 0]) - [dbu $::env(MACRO_HALO)]}]
  set corridor $::env(CORRIDOR_METAL2_ADJUSTMENT)
  set_global_routing_layer_adjustment Metal2 $corridor
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
  close_sram_metal4
  set_global_routing_region_adjustment [list [microns $edge] [microns [$core yMin]] [microns [$core xMax]] \
    [microns [$core yMax]]] -layer Metal2 -adjustment [expr {1.0 - (1.0 - 0.65) / (1.0 - $corridor)}]
}

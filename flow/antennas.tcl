# Diodes for the nets that cross the edge of a hardened block: the lane at the top, the SRAMs at both levels, and the
# level itself, which the chip sees as a hardened block. check_antennas sees a block only through its LEF, while the
# GDS adds the metal and gates inside it; a driver or diode protects a gate only from the metal layer that joins it
# on up, and the router may join a diode by a higher layer than the gate's own wire. So each gate across such an edge
# gets a diode of its own beside it, which the router joins by a short local wire:
# - beside each input pin of a hardened block, just outside the block's edge nearest the pin,
# - beside each standard-cell input driven by an output pin of a hardened block,
# - beside each standard-cell input driven by an input port of the level.
# An input driven by a tie cell is left out: repair_tie_fanout puts the tie cell beside its pin, and the tie cell's
# drain is such a diode. The diodes go in once the repairs on the global routes are done, so that the gates are the
# final ones; the caller legalizes and routes them. $lane_master names the partition, whose diodes keep the places
# that the top has used since its first antenna stage: one row above a north pin, four rows below a south pin.

proc antenna_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc antenna_is_tie {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every gate across a block edge, as a list of {kind net x y name}: x and y are where its diode goes, the name says
# which pin or gate it protects. Tied block inputs are counted in ::antenna_tied.
proc antenna_points {lane_master} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [dbu $::env(MACRO_HALO)]
  set ::antenna_tied 0
  set points {}
  set done [dict create]

  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set is_lane [expr {[[$inst getMaster] getName] eq $lane_master}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
        if {[antenna_is_tie $net]} {
          incr ::antenna_tied
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [$box yMin]
        }
        if {$is_lane} {
          set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $row_height : [$box yMin] - 4 * $row_height}]
        } else {
          # the nearest edge, outside the halo
          set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
          switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
            west  { set x [expr {[$box xMin] - $halo - [dbu 2.0]}] }
            east  { set x [expr {[$box xMax] + $halo}] }
            south { set y [expr {[$box yMin] - $halo - $row_height}] }
            north { set y [expr {[$box yMax] + $halo}] }
          }
        }
        lappend points [list block_input $net $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {![$sink isInputSignal] || [$gate isBlock] || [antenna_is_diode $gate]} continue
          set key "[$net getName] [$gate getName]"
          if {[dict exists $done $key]} continue
          dict set done $key 1
          lassign [$gate getLocation] x y
          lappend points [list block_driven_gate $net $x $y [$gate getName]]
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {![$sink isInputSignal] || [$gate isBlock] || [antenna_is_diode $gate]} continue
      set key "[$net getName] [$gate getName]"
      if {[dict exists $done $key]} continue
      dict set done $key 1
      lassign [$gate getLocation] x y
      lappend points [list port_driven_gate $net $x $y [$gate getName]]
    }
  }
  return $points
}

# Places a diode at each point; returns how many went in of each kind.
proc add_block_diodes {lane_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set counts [dict create block_input 0 block_driven_gate 0 port_driven_gate 0]
  set n 0
  foreach point [antenna_points $lane_master] {
    lassign $point kind net x y
    set inst [odb::dbInst_create $block $master antenna_edge_[incr n]]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 2.0])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 4.0])}]
    $inst setPlacementStatus PLACED
    dict incr counts $kind
  }
  dict set counts tied_block_inputs_left_out $::antenna_tied
  return $counts
}

# The points whose net has no diode within $reach_um of the diode's place (Manhattan), after legalization and any
# later repair, as a list of {kind name distance_um}; distance -1 where the net has no diode at all. A gate that a
# later repair put on such a net is among them.
proc antenna_unprotected {lane_master reach_um} {
  set missing {}
  foreach point [antenna_points $lane_master] {
    lassign $point kind net x y name
    set best -1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![antenna_is_diode $inst]} continue
      lassign [$inst getLocation] dx dy
      set d [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best < 0 || $d < $best} {
        set best $d
      }
    }
    if {$best < 0 || $best > [dbu $reach_um]} {
      lappend missing [list $kind $name [expr {$best < 0 ? -1 : [format %.1f [microns $best]]}]]
    }
  }
  return $missing
}

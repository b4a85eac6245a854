# Reset distribution. The reset net behind the synchronizer's test mux is rebuilt as a balanced buffer tree: its loads
# are split by position into groups of at most the fanout limit, each group gets a buffer at its centre, and the
# buffers are grouped again until one root buffer beside the mux drives them all. Left to the resizer, the net came
# out as a chain of fanout buffers and corridor repeaters, 5.6 ns deep in the lane and 4.8 ns across the top (run N9).

proc reset_tree_groups {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $items]

  # halves sized in whole groups, so that every group fills to near the limit
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set split [expr {$count * ($groups / 2) / $groups}]
  return [concat [reset_tree_groups [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
    [reset_tree_groups [lrange $sorted $split end] $fanout]]
}

# buffers that earlier stages put on the net go, their loads back on the net
proc absorb_reset_buffers {net} {
  set removed 0
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend buffers $inst
        }
      }
    }
    if {![llength $buffers]} {
      return $removed
    }
    foreach inst $buffers {
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# The reset net is found from the registers: each reset pin is followed back through buffers, and the net that
# reaches the most of them is the one behind the test mux. Its name does not last through synthesis at the top.
proc find_reset_net {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    foreach pin_name {RESET_B SET_B} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} break
        set net [$input getNet]
      }
      dict incr counts [$net getName]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "no register has a reset pin"
  }
  return [$block findNet $best]
}

# one buffer driving a group of items, placed at the given point; returns the buffer's input as an item
proc reset_tree_buffer {name master group x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType SIGNAL
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm X] connect $branch
  return [list $x $y [$buffer findITerm A]]
}

proc reset_tree_centre {group} {
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
  return [list $x $y]
}

# levels of one band, from its loads up to a single band root
proc reset_tree_band {items fanout leaf_master branch_master prefix} {
  set level 0
  while {1} {
    set groups [expr {[llength $items] <= $fanout ? [list $items] : [reset_tree_groups $items $fanout]}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $branch_master}]]
    set next {}
    set index 0
    foreach group $groups {
      lappend next [reset_tree_buffer "${prefix}_${level}_$index" $master $group {*}[reset_tree_centre $group]]
      incr index
      incr ::reset_tree_buffers
    }
    set items $next
    incr level
    if {[llength $items] == 1} {
      return [lindex $items 0]
    }
  }
}

# In the lane, the loads are split into the bands between the delay-line banks first, as the clock tree is, so that
# no net of the tree crosses a bank but the root's. Split by position alone, every level crossed the banks and took a
# pair of corridor repeaters, and the tree came to 5.4 ns (run L32, placement).
proc reset_tree_bands {items} {
  if {![info exists ::env(BANK_MASTER)]} {
    return [list top $items]
  }
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
      set box [$inst getBBox]
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  lassign [lsort -integer $centres] lower upper
  set bands [dict create north {} shared {} south {}]
  foreach item $items {
    set y [lindex $item 1]
    dict lappend bands [expr {$y >= $upper ? "north" : ($y >= $lower ? "shared" : "south")}] $item
  }
  return [dict filter $bands script {band members} {expr {[llength $members] > 0}}]
}

proc build_reset_tree {fanout leaf_master branch_master} {
  set net [find_reset_net]
  set net_name [$net getName]
  set absorbed [absorb_reset_buffers $net]
  set driver ""
  set items {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $point
    } else {
      lappend items $point
    }
  }
  if {$driver eq ""} {
    error "reset net $net_name has no driving cell"
  }
  set loads [llength $items]

  # a tree for each band, and one root buffer beside the driver for the band roots
  set ::reset_tree_buffers 0
  set band_roots {}
  dict for {band members} [reset_tree_bands $items] {
    lappend band_roots [reset_tree_band $members $fanout $leaf_master $branch_master reset_$band]
  }
  set root [reset_tree_buffer reset_root [[ord::get_db] findMaster $branch_master] $band_roots {*}[lrange $driver 0 1]]
  [lindex $root 2] connect $net
  incr ::reset_tree_buffers
  puts "reset tree on $net_name: $absorbed buffers removed, $loads loads, $::reset_tree_buffers buffers, bands\
    [join [dict keys [reset_tree_bands $items]]]"
}

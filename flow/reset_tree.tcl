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

proc build_reset_tree {fanout leaf_master branch_master} {
  set block [ord::get_db_block]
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

  # levels from the loads up
  set level 0
  set buffers 0
  while {1} {
    set groups [reset_tree_groups $items $fanout]
    if {[llength $groups] == 1} {
      lassign $driver x y
      set groups [list $items]
      set root 1
    } else {
      set root 0
    }
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $branch_master}]]
    set next {}
    set index 0
    foreach group $groups {
      if {!$root} {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
      }
      set name "reset_${level}_${index}"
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
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set items $next
    incr level
    if {$root} {
      break
    }
  }
  [lindex $items 0 2] connect $net
  puts "reset tree on $net_name: $absorbed buffers removed, $loads loads, $buffers buffers in $level levels"
}

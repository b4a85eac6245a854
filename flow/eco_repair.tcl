# Repair for the change alone, on its routed database. The change's gates are the resynthesized netlist's small
# cells, and on the top some of them drive nets that run across the register block (run E9: a sg13g2_nand2_1 and a
# sg13g2_nor2_2 on 0.10 and 0.12 pF, 1 ns each). A new gate whose net spans more than ECO_BUFFER_SPAN_UM gets a
# buffer at its output, and a new buffer on such a net a stronger one. The cells that this changes are legalized
# with every other cell held, and their nets are listed for the route stage.
source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# nets that the first route left open, found by flow/eco_opens.tcl in a session of its own, since the extraction
# changes the database's wires
set open_nets [dict create]
set handle [open $::env(ECO_OPEN_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set open_nets $name 1
  }
}
close $handle
remove_fillers

set span_limit [dbu $::env(ECO_BUFFER_SPAN_UM)]
set buffer_master [$db findMaster $::env(ECO_BUFFER)]
set status [dict create]
set location [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set location [$inst getName] [$inst getLocation]
}

proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set changed {}
set routed [dict create]
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(ECO_PREFIX)* $name] || [string match $::env(ECO_PREFIX)post_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [span $net] <= $span_limit} {
      continue
    }
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      if {[$master getName] ne [$buffer_master getName]} {
        $inst swapMaster $buffer_master
        incr swapped
        lappend changed $inst
        dict set routed [$net getName] 1
      }
      continue
    }
    # the gate keeps a short net to the buffer beside it, and the buffer drives the long one
    set short [odb::dbNet_create $block "$::env(ECO_PREFIX)post_net_$added"]
    set buffer [odb::dbInst_create $block $buffer_master "$::env(ECO_PREFIX)post_$added"]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    lappend changed $buffer
    dict set routed [$short getName] 1
    dict set routed [$net getName] 1
  }
}
global_connect

foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
pad_masters
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed $inst] < 0 && [dict exists $location $name] && [dict get $location $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells that the repair did not change moved"
}

# every net on a changed cell is routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set routed [$net getName] 1
    }
  }
}
foreach name [dict keys $open_nets] {
  dict set routed $name 1
}
set handle [open $::env(ECO_REPAIR_TOUCHED) w]
foreach name [lsort [dict keys $routed]] {
  puts $handle $name
}
close $handle
set report [open $::env(ECO_REPORT) w]
puts $report "buffers_added $added"
puts $report "buffers_made_stronger $swapped"
puts $report "nets_left_open_by_the_first_route [dict size $open_nets] [lsort [dict keys $open_nets]]"
puts $report "nets_to_route [dict size $routed]"
close $report
write_db $::env(ECO_OUTPUT)

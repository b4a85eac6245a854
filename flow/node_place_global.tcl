source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/3_pdn.odb
read_slow_corner
read_constraints
set_dont_use $::env(PLACE_DONT_USE)

# a buffer on every port, placed with the logic it serves
buffer_ports
pad_masters

# A lane's output pin drives the top's wire through the lane's own port buffer, which the top's resizer neither sizes
# nor buffers behind, so one lane output net reached 4.96 ns of slew at its far load (run N7). Every lane output that
# feeds top logic gets a buffer of the top, placed at the pin, which the resizer can then size and buffer behind.
set block [ord::get_db_block]
set lane_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    # a lane output that only feeds a port's buffer, such as the ring outputs at the north edge, keeps its net
    if {[llength [lmap load $loads {expr {[string match output* [[$load getInst] getName]] ? [continue] : $load}}]] == 0} {
      continue
    }
    set name [string map {/ _ [ _ ] _ . _} "[$inst getName]_[[$iterm getMTerm] getName]"]_top
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_OUTPUT_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x [expr {$y - [dbu 12]}]
    $buffer setPlacementStatus PLACED
    incr lane_buffers
  }
}
puts "lane output buffers: $lane_buffers"

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db $result_dir/4_1_global_place.odb

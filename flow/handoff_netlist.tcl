read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# fill, decap, taps, end caps and antenna diodes
set physical {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || $type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr physical [$master getName]
    incr count
  }
}
puts "physical-only instances: $count, by master: $physical"

write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)

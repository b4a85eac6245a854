source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/2_floorplan.odb

# supplies, the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal1 straps are centred between two reserved Metal4 tracks (x = 2.4 n + 1.2 um), and the stacked
# vias down to the Metal1 rails are held to two columns, so their Metal4 pads stay off those tracks. A strap of 2.0 um
# takes a TopVia2 cut with its enclosure (1.9 um), so the top lands an ordinary via array on each crossing with its
# TopMetal2 straps. From 2.2 um on, pdngen found no stack to the rails between the reserved-track blockages.
set core [[ord::get_db_block] getCoreArea]
set strap_width $::env(CORE_STRAP_WIDTH)
set strap_pitch $::env(CORE_STRAP_PITCH)
set strap_offset [expr {2.4 * ceil(([microns [$core xMin]] + 10.0) / 2.4) + 1.2 - [microns [$core xMin]]}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid. Metal5 straps run over the whole macro height, so they cross the VDD! stripes along the pin edge as well
# as the VDDARRAY! stripes beyond them, and both rise to TopMetal1.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_pitch $::env(MACRO_STRAP_PITCH)
set macro_width $::env(MACRO_STRAP_WIDTH)
define_pdn_grid -name sram -macro -cells [lsort -unique $macro_masters] -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_width -pitch $macro_pitch -offset $::env(MACRO_STRAP_OFFSET) \
  -spacing [expr {$macro_pitch / 2 - $macro_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $result_dir/3_1_pdn.odb

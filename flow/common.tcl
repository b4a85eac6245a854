set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)

proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_slow_corner {} {
  read_liberty $::env(STDCELL_SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

# Functional constraints with the test controls left free, so the flow buffers the scan enable tree and repairs
# shift paths as well. Sign-off holds them by case analysis in each mode.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }
  source $::env(FLOW_DIR)/rc.tcl
  set_timing_derate -early [expr {1.0 - $::env(DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(DERATE)}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# one site either side of every scan flop and every cell with four or more inputs
proc pad_masters {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr inputs
        }
      }
      set scan_flop [expr {[$master findMTerm SCD] ne "NULL"}]
      if {![$master isBlock] && ($inputs >= $::env(PAD_MIN_INPUTS) || $scan_flop)} {
        lappend padded [$master getName]
      }
    }
  }
  puts "padding [llength $padded] masters: $padded"
  set_placement_padding -masters $padded -left 1 -right 1
}

# The SRAMs' LEF leaves Metal4 partly open between their supply stripes, and the global router would route crossings
# there. Their Metal4 capacity is taken away, 2 um inside the edge so that the pins stay reachable.
proc close_sram_metal4 {} {
  set inset [dbu 2.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set area [list [microns [expr {[$box xMin] + $inset}]] [microns [expr {[$box yMin] + $inset}]] \
        [microns [expr {[$box xMax] - $inset}]] [microns [expr {[$box yMax] - $inset}]]]
      set_global_routing_region_adjustment $area -layer Metal4 -adjustment 1.0
    }
  }
}

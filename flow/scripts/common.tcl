# Shared set-up for every openroad stage of the flow
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit_dir $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

source $flow_dir/scripts/checks.tcl
source $flow_dir/$level/plan.tcl

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap { value step } {
  return [expr { round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0 }]
}

# slow corner only: synthesis and the placed timing are judged there
proc read_views { } {
  global kit_dir sram level build_dir
  read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit_dir/lib/${sram}_slow_1p08V_125C.lib
  if { $level eq "skathi_bcr" } {
    read_liberty $build_dir/bcr_quad/abstract/bcr_quad_slow.lib
  }
}

proc load_stage { name } {
  global level_dir
  read_db $level_dir/$name.odb
  read_views
  read_constraints $::env(SDC_PATH)
  source $::env(KIT_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

proc save_stage { name } {
  global level_dir
  write_db $level_dir/$name.odb
  puts "saved $level_dir/$name.odb"
}

proc cell_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE" || [string match "CORE_*" [$master getType]] } {
      set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  return $area
}

proc count_masters { pattern } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc instances_of { master_name { pattern * } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc only_instance { master_name pattern } {
  set found [instances_of $master_name $pattern]
  if { [llength $found] != 1 } {
    fail "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# the kit's tracks miss the cell grid on Metal1 to Metal5
proc make_kit_tracks { } {
  foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc report_stage_time { } {
  puts "stage $::env(STAGE) took [expr { [clock seconds] - $::stage_start }] s"
}

set stage_start [clock seconds]

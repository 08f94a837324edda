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

array set stdcell_lib { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C }
array set sram_lib { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C }

# Placement is judged at the slow corner alone. From the clock tree on, the
# stages load slow and fast together, so that hold is repaired where it binds.
proc read_views { { corners slow } } {
  global kit_dir sram level build_dir stdcell_lib sram_lib
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
    read_liberty {*}$scene $kit_dir/lib/sg13g2_stdcell_$stdcell_lib($corner).lib
    read_liberty {*}$scene $kit_dir/lib/${sram}_$sram_lib($corner).lib
    if { $level eq "skathi_bcr" } {
      read_liberty {*}$scene $build_dir/bcr_quad/abstract/bcr_quad_$corner.lib
    }
  }
}

# Wire estimates
# The kit gives Metal5 8.57e-5 pF/um, where the extraction finds about
# 2.0e-4 pF/um (median of the top's 316 Metal5 nets over 100 um, run T2).
# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast one times 0.88, so every estimate is scaled the same way. With
# the nominal figures the partition left global route at -0.214 ns and signed
# off at -0.306 ns (run R5); scaled, global route ends at +0.012 ns (trial
# X4). A session with one corner is taken at the one named, slow by default.
# The resistance is given again each time, because set_layer_rc sets an
# omitted one to 0.
proc wire_models { { single slow } } {
  set file [open $::env(KIT_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  array set factor { slow 1.12 typ 1.0 fast 0.88 }

  # Layers that the kit's file leaves out (TopMetal1, TopMetal2) take the
  # technology's sheet and edge figures, as the estimate does by itself,
  # because a figure given for one corner clears the rest of that corner.
  set figures {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getRoutingLevel] > 0 } {
      set width [expr { [$layer getWidth] / 1000.0 }]
      dict set figures [$layer getName] [list [expr { [$layer getResistance] / $width / 1000.0 }] \
        [expr { [$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance] }]]
    }
  }
  set kit_layers 0
  foreach line $lines {
    if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap] } {
      dict set figures $layer [list $res $cap]
      incr kit_layers
    }
  }
  if { $kit_layers == 0 } {
    fail "no layer figures read from the kit's setRC.tcl"
  }
  dict set figures Metal5 [list [lindex [dict get $figures Metal5] 0] 2.04E-04]

  foreach scene [sta::scenes] {
    set scale [expr { [info exists factor($scene)] ? $factor($scene) : $factor($single) }]
    dict for { layer figure } $figures {
      lassign $figure res cap
      set_layer_rc -layer $layer -resistance $res -capacitance [expr { $cap * $scale }] -corner $scene
    }
    foreach line $lines {
      if { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res] } {
        set_layer_rc -via $via -resistance $res -corner $scene
      } elseif { [regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap] } {
        set_wire_rc -$kind -resistance $res -capacitance [expr { $cap * $scale }] -corner $scene
      }
    }
  }
}

# After the tree the SDC is read with the clocks propagated, so that the port
# budgets count from the registers' mean clock arrival.
proc load_stage { name { corners slow } { tree_built 0 } } {
  global level_dir
  read_db $level_dir/$name.odb
  read_views $corners
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC_PATH)
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
  wire_models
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

# Legal placement of what a repair or the tree added. Buffers put over a
# macro must be able to reach the nearest row. No padding here: the placed
# cells keep the room that placement gave them, and new cells may use the
# sites between them, so that nothing is pushed out of a crowded spot.
proc legalize { } {
  set die [[ord::get_db_block] getDieArea]
  detailed_placement -max_displacement [list [expr { int([um [$die dx]]) }] [expr { int([um [$die dy]]) }]]
}

# repair_timing strings rebuffer chains of buf_1 on side paths, which cost
# far more than they gain once legalized. Chained ones are taken out again.
proc remove_rebuffer_chains { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match *rebuffer* [$inst getName]] } {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]] } {
      lappend names [$inst getName] [[$driver getInst] getName]
    }
  }
  set names [lsort -unique $names]
  puts "rebuffer chains: [llength $names] buffers removed"
  # remove_buffers with no names strips every buffer, the clock tree too
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
}

# setup repair without new rebuffer chains
proc repair_setup { margin } {
  repair_timing -setup -repair_tns 100 -setup_margin $margin
  remove_rebuffer_chains
  repair_timing -setup -repair_tns 100 -setup_margin $margin -sequence "unbuffer,sizeup,swap,clone,split"
}

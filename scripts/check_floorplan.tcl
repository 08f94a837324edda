# Holds a placed database and its flow plan to the floorplan and scan targets
#
#   LEVEL=bcr_quad ODB=build/bcr_quad/detail_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
#
# PLAN defaults to flow/$LEVEL/plan.tcl. Every miss prints one MISS line, and
# any miss ends the run with exit status 1.

set level $::env(LEVEL)
set odb_path $::env(ODB)
if { [info exists ::env(PLAN)] } {
  set plan_path $::env(PLAN)
} else {
  set plan_path flow/$level/plan.tcl
}

# targets of the plan
set targets {
  bcr_quad {
    aspect 2.0
    top_layer TopMetal1
    utilization {0.48 0.58}
    edges {
      west {ts_* thru_in}
      east {rec_* thru_out}
      north {up_* clk rst_n scan_en test_mode}
      south {dn_*}
    }
  }
  skathi_bcr {
    aspect 1.6
    top_layer TopMetal2
    utilization {}
    channel 25.0
    edges {
      west {ts_*}
      east {rec_*}
      north {seq_* log_* ring_* clk rst_n scan_* test_mode}
    }
  }
}
if { ![dict exists $targets $level] } {
  puts "MISS level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set aspect_tolerance 0.05

set misses 0
set checks 0
proc miss { check text } {
  incr ::misses
  puts "MISS $check: $text"
}
proc pass { check text } {
  puts "ok   $check: $text"
}

# flow plan, read in an interpreter of its own
set plan [interp create -safe]
if { [catch { $plan invokehidden source $plan_path } message] } {
  puts "MISS plan: cannot read $plan_path: $message"
  exit 1
}
proc plan_value { name } {
  if { [$::plan eval [list info exists $name]] } {
    return [$::plan eval [list set $name]]
  }
  return ""
}

if { [catch { read_db $odb_path } message] } {
  puts "MISS database: cannot read $odb_path: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# outline
incr checks
set aspect [expr { $die_w / $die_h }]
set wanted [dict get $target aspect]
if { abs($aspect / $wanted - 1.0) > $aspect_tolerance } {
  miss outline [format "%.0f x %.0f um is %.2f:1, planned %.1f:1" $die_w $die_h $aspect $wanted]
} else {
  pass outline [format "%.0f x %.0f um, %.2f:1" $die_w $die_h $aspect]
}
incr checks
set planned [plan_value aspect]
if { $planned eq "" || abs($planned / $wanted - 1.0) > $aspect_tolerance } {
  miss outline "the plan sets the aspect to '$planned', planned $wanted:1"
}

# instances by kind
set macros {}
set cell_area 0.0
set flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  if { $type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} } {
    continue
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  set name [$master getName]
  if { [string match sg13g2_*df* $name] } {
    lappend flops $inst
    if { [string match sg13g2_sdf* $name] } {
      incr scan_flops
    }
  }
}

# utilization: standard-cell area over core area less macro area
set band [dict get $target utilization]
if { [llength $band] == 2 } {
  incr checks
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
  }
  set free [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
  set utilization [expr { $cell_area / $free }]
  lassign $band low high
  set text [format "%.1f%% of %.0f um2, target %.0f to %.0f%%" [expr { 100 * $utilization }] $free [expr { 100 * $low }] [expr { 100 * $high }]]
  if { $utilization < $low || $utilization > $high } {
    miss utilization $text
  } else {
    pass utilization $text
  }
  incr checks
  set planned [plan_value utilization]
  if { $planned eq "" || $planned < $low || $planned > $high } {
    miss utilization "the plan sets utilization to '$planned'"
  }
}

# macros: the SRAMs in a partition, the partitions in the block
set die_mid_y [expr { [$die yMin] + [$die dy] / 2 }]
set die_mid_x [expr { [$die xMin] + [$die dx] / 2 }]
if { $level eq "bcr_quad" } {
  set halo [plan_value sram_halo]
  incr checks
  if { $halo eq "" || $halo <= 0 } {
    miss halo "the plan gives the SRAMs no halo ('$halo')"
    set halo 0.0
  }
  incr checks
  if { [llength $macros] != 4 } {
    miss macros "[llength $macros] macros, planned four SRAMs"
  }
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr checks
    if { [string match *lo_* $name] } {
      if { $orient ne "R0" || $centre_y < $die_mid_y } {
        miss macros "$name is $orient in the [expr { $centre_y < $die_mid_y ? "south" : "north" }] half, planned R0 north"
      }
    } elseif { [string match *hi_* $name] } {
      if { $orient ne "MX" || $centre_y > $die_mid_y } {
        miss macros "$name is $orient in the [expr { $centre_y < $die_mid_y ? "south" : "north" }] half, planned MX south"
      }
    } else {
      miss macros "$name is neither a lo nor a hi SRAM"
    }

    # keep-out: no row and no cell within the halo
    incr checks
    set margin [expr { round($halo * $dbu) - 1 }]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    set intruders {}
    foreach row [$block getRows] {
      set area [$row getBBox]
      if { [$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1 } {
        lappend intruders "row [$row getName]"
      }
    }
    foreach other [$block getInsts] {
      if { [$other getMaster] eq [$inst getMaster] || ![$other isPlaced] } {
        continue
      }
      set area [$other getBBox]
      if { [$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1 } {
        lappend intruders "cell [$other getName]"
      }
    }
    if { [llength $intruders] > 0 } {
      miss halo "[llength $intruders] rows or cells within $halo um of $name, first [lindex $intruders 0]"
    }
  }
} else {
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set place [expr { $centre_y > $die_mid_y ? "n" : "s" }][expr { $centre_x > $die_mid_x ? "e" : "w" }]
    incr checks
    if { ![string match *u_quad_$place $name] || $orient ne "R0" } {
      miss macros "$name is $orient in the $place quarter"
    }
  }

  # channels: the gaps between facing partitions, not the strip or margins
  set limit [dict get $target channel]
  incr checks
  set planned [plan_value channel]
  if { $planned eq "" || $planned > $limit } {
    miss channels "the plan sets the channel to '$planned', limit $limit um"
  }
  set quads {}
  foreach inst $macros {
    if { [regexp {u_quad_(nw|ne|sw|se)$} [$inst getName] -> place] } {
      dict set quads $place [$inst getBBox]
    }
  }
  incr checks
  if { [dict size $quads] != 4 } {
    miss channels "[dict size $quads] partitions named u_quad_nw, _ne, _sw and _se, planned four"
  } else {
    foreach { first second axis } { nw ne x sw se x nw sw y ne se y } {
      set a [dict get $quads $first]
      set b [dict get $quads $second]
      if { $axis eq "x" } {
        set gap [um [expr { [$b xMin] - [$a xMax] }]]
        set facing [um [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]]
      } else {
        set gap [um [expr { [$a yMin] - [$b yMax] }]]
        set facing [um [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]]
      }
      incr checks
      set text [format "%s to %s is %.2f um wide, limit %.1f um" $first $second $gap $limit]
      if { $facing <= 0 } {
        miss channels "$first and $second do not face each other"
      } elseif { $gap <= 0 || $gap > $limit } {
        miss channels $text
      } else {
        pass channels $text
      }
    }
  }

  # The partition must leave the layers above its own free for the top's
  # wiring, in its pins and in the obstructions of its abstract.
  set quad_top [dict get $targets bcr_quad top_layer]
  set quad_level [[$tech findLayer $quad_top] getRoutingLevel]
  set masters {}
  foreach inst $macros {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    set above {}
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $quad_level } {
        dict set above [$layer getName] 1
      }
    }
    incr checks
    if { [dict size $above] > 0 } {
      miss layers "[$master getName] has pins or obstructions on [join [dict keys $above] {, }], above $quad_top"
    } else {
      pass layers "[$master getName] keeps to $quad_top and below"
    }
  }
}

# pins: each on its planned edge, on no layer above the level's top layer
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
incr checks
set planned_layers [plan_value signal_layers]
set highest [lindex [split $planned_layers -] end]
set layer [$tech findLayer $highest]
if { $layer eq "NULL" || [$layer getRoutingLevel] > $top_level } {
  miss layers "the plan routes signals on '$planned_layers', above [dict get $target top_layer]"
}

proc planned_edge { name } {
  dict for { edge patterns } [dict get $::target edges] {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $edge
      }
    }
  }
  return ""
}

set wrong_edge 0
set wrong_layer 0
set unplaced 0
set unplanned 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set port [regsub {\[\d+\]$} $name ""]
  set edge [planned_edge $port]
  if { $edge eq "" } {
    incr unplanned
    if { $unplanned <= 20 } {
      miss pins "$name has no planned edge"
    }
    continue
  }
  set pins [$term getBPins]
  if { [llength $pins] == 0 } {
    incr unplaced
    if { $unplaced <= 10 } {
      miss pins "$name is not placed"
    }
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set gaps [list \
        west [expr { [$shape xMin] - [$die xMin] }] \
        east [expr { [$die xMax] - [$shape xMax] }] \
        south [expr { [$shape yMin] - [$die yMin] }] \
        north [expr { [$die yMax] - [$shape yMax] }]]
      set found [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      if { $found ne $edge } {
        incr wrong_edge
        if { $wrong_edge <= 20 } {
          miss pins "$name is on the $found edge, planned $edge"
        }
      }
      set layer [[$shape getTechLayer] getRoutingLevel]
      if { $layer > $top_level } {
        incr wrong_layer
        if { $wrong_layer <= 20 } {
          miss layers "$name has a pin on [[$shape getTechLayer] getName], above [dict get $target top_layer]"
        }
      }
    }
  }
}
incr checks 4
foreach { count words } [list $wrong_edge "pins on the wrong edge" $wrong_layer "pins above the top layer" \
    $unplaced "unplaced pins" $unplanned "pins with no planned edge"] {
  if { $count > 20 } {
    puts "     and [expr { $count - 20 }] more $words"
  }
}
if { $wrong_edge + $wrong_layer + $unplaced + $unplanned == 0 } {
  pass pins "[llength [$block getBTerms]] ports on their edges and layers"
}

# scan: once the chains are stitched, every flop is a scan flop
incr checks
if { $scan_flops == 0 } {
  puts "note scan: [llength $flops] flops and no scan flop, so the chains are not stitched yet"
} elseif { $scan_flops < [llength $flops] } {
  set plain {}
  foreach inst $flops {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      lappend plain [$inst getName]
    }
  }
  miss scan "[llength $plain] of [llength $flops] flops are no scan flops, first [lindex $plain 0]"
} else {
  pass scan "all [llength $flops] flops are scan flops"
}

puts "floorplan $level: $checks checks, $misses misses"
if { $misses > 0 } {
  exit 1
}

# skathi_bcr: repeater chains along the channels between the partitions

# x of the middle channel, y of the channel above the north partitions and of
# the one between the rows
proc channel_lines { } {
  global channel
  set west [[only_instance bcr_quad u_quad_nw] getBBox]
  set east [[only_instance bcr_quad u_quad_ne] getBBox]
  set south [[only_instance bcr_quad u_quad_sw] getBBox]
  return [list [um [expr { ([$west xMax] + [$east xMin]) / 2 }]] \
    [expr { [um [$west yMax]] + $channel / 2 }] \
    [um [expr { ([$south yMax] + [$west yMin]) / 2 }]]]
}

# corners of the way from a point in the north strip to a pin on a
# partition's north edge
proc channel_path { x y pin } {
  lassign [channel_lines] middle_x north_y middle_y
  set box [$pin getBBox]
  set pin_x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [um [$box yMax]]
  if { [string match *_n? [[$pin getInst] getName]] } {
    return [list $x $y $x $north_y $pin_x $north_y $pin_x $pin_y]
  }
  return [list $x $y $x $north_y $middle_x $north_y $middle_x $middle_y $pin_x $middle_y $pin_x $pin_y]
}

proc path_length { path } {
  set length 0.0
  foreach { x0 y0 } [lrange $path 0 end-2] { x1 y1 } [lrange $path 2 end] {
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}

proc point_on { path length } {
  foreach { x0 y0 } [lrange $path 0 end-2] { x1 y1 } [lrange $path 2 end] {
    set step [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $length <= $step } {
      set part [expr { $step > 0 ? double($length) / $step : 0.0 }]
      return [list [expr { $x0 + $part * ($x1 - $x0) }] [expr { $y0 + $part * ($y1 - $y0) }]]
    }
    set length [expr { $length - $step }]
  }
  return [lrange $path end-1 end]
}

proc add_repeater { master name input x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType [$input getSigType]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $output
}

# Over the lane-phase pins the channels have no TopMetal1 (pdn.tcl), so a cell
# there draws its current along the Metal1 rails from the straps beside the
# gap. A clock branch buffer in that gap dropped VDD by 17.6 mV in run T3, so
# a repeater that falls in a gap is moved along the channel to the nearest
# VDD strap. The keep-outs stay in the database until route_preparation.tcl.
proc beside_strap { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set point_x [expr { round($x * $dbu) }]
  set point_y [expr { round($y * $dbu) }]
  set gap ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "TopMetal1"
         && $point_x > [$box xMin] && $point_x < [$box xMax]
         && $point_y > [$box yMin] && $point_y < [$box yMax] } {
      set gap $box
    }
  }
  if { $gap eq "" } {
    return [list $x $y]
  }

  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach strap [$swire getWires] {
      if { [$strap isVia] || [[$strap getTechLayer] getName] ne "TopMetal1"
           || $point_y < [$strap yMin] || $point_y > [$strap yMax] } {
        continue
      }
      set strap_x [expr { ([$strap xMin] + [$strap xMax]) / 2 }]
      if { $best eq "" || abs($strap_x - $point_x) < abs($best - $point_x) } {
        set best $strap_x
      }
    }
  }
  if { $best eq "" } {
    fail [format "no VDD strap on TopMetal1 beside the keep-out at (%.2f, %.2f)" $x $y]
  }
  return [list [um $best] $y]
}

# Stages at most spacing apart along a path, the first offset steps from its
# start. Returns the net of the last one.
proc lay_repeaters { master name input path spacing offset } {
  set length [path_length $path]
  set stages [expr { max(1, int(ceil($length / $spacing))) }]
  set net $input
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set point [beside_strap {*}[point_on $path [expr { $length * ($stage + $offset) / $stages }]]]
    set net [add_repeater $master ${name}_$stage $net {*}$point]
  }
  return $net
}

# Checks that stop a stage with a non-zero exit

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# Every object query in the SDC must match something. The query commands are
# wrapped while the file is read, since OpenSTA only warns about an empty match.
proc read_constraints { path } {
  set ::sdc_misses {}
  foreach command { get_ports get_pins get_cells get_nets get_clocks } {
    rename $command sdc_$command
    proc $command { args } [string map [list @CMD@ $command] {
      set result [sdc_@CMD@ {*}$args]
      if { [llength $result] == 0 && [lsearch -exact $args -quiet] < 0 } {
        lappend ::sdc_misses "@CMD@ $args"
      }
      return $result
    }]
  }
  set status [catch { read_sdc $path } message]
  foreach command { get_ports get_pins get_cells get_nets get_clocks } {
    rename $command {}
    rename sdc_$command $command
  }
  if { $status } {
    fail "reading $path: $message"
  }
  foreach miss $::sdc_misses {
    puts "SDC match nothing: $miss"
  }
  if { [llength $::sdc_misses] > 0 } {
    fail "[llength $::sdc_misses] SDC queries in $path match nothing"
  }
}

# the driver behind the port buffers and repeaters that repair adds
proc source_driver { net } {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    if { [$input getNet] eq "NULL" } {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return $driver
}

# Three kinds are counted apart: the scan inputs of the replaced flops, open
# until the chains are stitched, outputs that the RTL ties off until then, and
# pins of hardened blocks whose timing model has no check or arc on them.
proc check_unconstrained { } {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set open_scan 0
  set tied_outputs 0
  set block_pins 0
  set unconstrained {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if { $pin eq "" || [string match "Warning*" $pin] } {
      continue
    }
    set bterm [$block findBTerm $pin]
    if { $bterm ne "NULL" } {
      set driver [source_driver [$bterm getNet]]
      if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        incr tied_outputs
        continue
      }
      if { $driver ne "NULL" && [[[$driver getInst] getMaster] isBlock] } {
        puts "output driven by a hardened block pin without an arc: $pin"
        incr block_pins
        continue
      }
    }
    set port [file tail $pin]
    set inst [$block findInst [string map { [ \\[ ] \\] } [file dirname $pin]]]
    if { $inst ne "NULL" && [lsearch -exact { SCD SCE } $port] >= 0
         && [[$inst findITerm $port] getNet] eq "NULL" } {
      incr open_scan
      continue
    }
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      puts "hardened block pin without a check: $pin"
      incr block_pins
      continue
    }
    lappend unconstrained $pin
  }
  puts "unconstrained, counted apart: $open_scan scan inputs awaiting the chains,\
    $tied_outputs tied outputs, $block_pins hardened block pins without a check or arc"
  foreach pin [lrange $unconstrained 0 19] {
    puts "unconstrained endpoint: $pin"
  }
  if { [llength $unconstrained] > 0 } {
    fail "[llength $unconstrained] unconstrained endpoints"
  }
  puts "endpoints: every other endpoint is constrained"
}

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isPlaced] } {
      puts "macro $name is not placed"
      incr errors
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro $name lies outside the core"
      incr errors
    }
    lassign [$inst getLocation] x y
    if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $macros {
      if { $other eq $inst || [string compare [$other getName] $name] <= 0 } {
        continue
      }
      set o [$other getBBox]
      if { [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax]
           && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
        puts "macro $name overlaps [$other getName]"
        incr errors
      }
    }
  }
  if { $errors > 0 } {
    fail "$errors illegal macro placements"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies { } {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        if { $unconnected < 20 } {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr unconnected
      }
    }
  }
  if { $unconnected > 0 } {
    fail "$unconnected unconnected supply pins"
  }
  puts "supplies: every supply pin is connected"
}

# before legal placement only the macros and pins are judged
proc check_grid { { scope placed } } {
  set options [expr { $scope eq "placed" ? {} : {-floorplanning} }]
  foreach net { VDD VSS } {
    if { [catch { check_power_grid -net $net {*}$options } message] } {
      fail "power grid of $net: $message"
    }
  }
}

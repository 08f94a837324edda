# Timing read as sign-off reads it

# Nets named like an instance
# The SPEF reader takes such a net's nodes for that instance's pins and
# leaves the net without parasitics, so these get a suffix.
proc rename_nets_apart_from_instances { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}

# Sign-off times each mode at each corner in a session of its own, with the
# capacitance scaled per corner and the budgets counted from the mean clock
# arrival of that corner alone. The flow's own sessions differ in both: they
# time the union of the modes at the functional period, and with two corners
# loaded the mean arrival picks another reference register (run F1). So the
# figures that decide are taken the same way, one session each, in parallel.
# Returns a dict of mode,corner to { setup tns hold }.
proc mode_readings { stage spef_slow spef_fast } {
  global level_dir flow_dir
  set folder $level_dir/readings
  file mkdir $folder
  set jobs {}
  foreach mode { func shift } {
    foreach corner { slow fast } {
      set out $folder/${stage}_${mode}_$corner
      file delete $out.txt
      set spef [expr { $corner eq "slow" ? $spef_slow : $spef_fast }]
      lappend jobs "READING_MODE=$mode READING_CORNER=$corner READING_STAGE=$stage READING_SPEF=$spef\
        READING_OUT=$out openroad -exit -no_init -threads 2 $flow_dir/scripts/mode_reading.tcl > $out.log 2>&1 &"
    }
  }
  exec bash -c "[join $jobs "\n"]\nwait"

  set readings {}
  foreach mode { func shift } {
    foreach corner { slow fast } {
      set out $folder/${stage}_${mode}_$corner
      if { ![file exists $out.txt] } {
        fail "no $mode reading at the $corner corner, see $out.log"
      }
      set file [open $out.txt]
      set line [read $file]
      close $file
      if { ![regexp {setup (\S+) tns (\S+) hold (\S+) unannotated (\d+)} $line -> setup tns hold unannotated] } {
        fail "cannot read $out.txt: $line"
      }
      if { $unannotated > 0 } {
        fail "$mode $corner: $unannotated drivers without parasitics"
      }
      puts [format "reading %-5s %-4s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $mode $corner $setup $tns $hold]
      dict set readings $mode,$corner [list $setup $tns $hold]
    }
  }
  return $readings
}

proc worst_of { readings index } {
  set worst 1e9
  dict for { key figures } $readings {
    set worst [expr { min($worst, [lindex $figures $index]) }]
  }
  return $worst
}

# Timing views brought to the netlist with SPEF

# A written view serves as its own shortest-path library until calibrated.
proc write_min_views { level folder } {
  foreach corner { slow typ fast } {
    set file [open $folder/${level}_$corner.lib]
    set text [read $file]
    close $file
    set file [open $folder/${level}_${corner}_min.lib w]
    puts -nonewline $file [regsub {^library \((\w+)\)} $text {library (\1_min)}]
    close $file
  }
}

# write_timing_model gives each output one arc, from its longest path, and
# leaves the derate of the paths behind a check arc out. So we time every
# port both ways with the view check's own sessions, move the arc behind each
# port's worst figure by the difference (calibrate_view.py), and run the
# check again on the result. The folder holds LEVEL.v, LEVEL_func.sdc and,
# per corner, LEVEL_CORNER.spef and the written LEVEL_CORNER.lib, which is
# replaced by the calibrated pair LEVEL_CORNER.lib (longest paths) and
# LEVEL_CORNER_min.lib (shortest paths).
proc calibrate_views { level folder work { quad_views "" } } {
  global flow_dir kit_dir
  set root [file dirname $flow_dir]
  file delete -force $work
  file mkdir $work
  set corners { slow typ fast }

  foreach corner $corners {
    file copy -force $folder/${level}_$corner.lib $work/${level}_${corner}_written.lib
  }
  write_min_views $level $folder

  set check [list sta -no_init -exit $root/scripts/check_views.tcl]
  set settings [list LEVEL=$level VIEWS=$folder KIT_DIR=$kit_dir QUAD_VIEWS=$quad_views]
  catch { exec env {*}$settings WORK=$work/written {*}$check > $work/written.log 2>@1 }
  foreach corner $corners {
    foreach side { model layout } {
      if { ![file exists $work/written/${corner}_$side.ports] } {
        fail "calibrate: the check of the written views timed no ports at $corner ($side), see $work/written.log"
      }
    }
  }
  foreach corner $corners {
    exec python3 $flow_dir/scripts/calibrate_view.py $folder/${level}_$corner.lib $folder/${level}_${corner}_min.lib \
      $work/written/${corner}_model.ports $work/written/${corner}_layout.ports $folder/${level}_func.sdc \
      $work/${level}_$corner.lib $work/${level}_${corner}_min.lib >@ stdout 2>@ stderr
    file rename -force $work/${level}_$corner.lib $folder/${level}_$corner.lib
    file rename -force $work/${level}_${corner}_min.lib $folder/${level}_${corner}_min.lib
  }

  # The calibrated views are checked once more. A remaining miss is printed
  # and left to the view check of make signoff.
  set failed [catch { exec env {*}$settings WORK=$work/calibrated {*}$check > $work/calibrated.log 2>@1 }]
  foreach line [split [exec tail -n 6 $work/calibrated.log] "\n"] {
    puts "calibrate: $line"
  }
  if { $failed } {
    puts "calibrate: the calibrated views of $level still differ, see $work/calibrated.log"
  }
}

# Sessions of one script side by side
# Each runs in an sta of its own with one thread, at most THREADS at a time,
# and its output is copied to WORK/NAME.log as it comes. The session learns
# its name from the environment variable given.
proc run_sessions { names variable } {
  global work_dir threads script
  set waiting $names
  set ::running 0
  while { [llength $waiting] > 0 || $::running > 0 } {
    while { $::running < $threads && [llength $waiting] > 0 } {
      set waiting [lassign $waiting name]
      set ::env($variable) $name
      set log [open $work_dir/[join $name _].log w]
      set channel [open |[list sta -no_init -exit -threads 1 $script 2>@1] r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list session_output $channel $log $name]
      set ::started($name) [clock milliseconds]
      incr ::running
    }
    vwait ::running
  }
}

proc session_output { channel log name } {
  puts -nonewline $log [read $channel]
  if { ![eof $channel] } {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set ::failed($name) [catch { close $channel }]
  set ::seconds($name) [expr { ([clock milliseconds] - $::started($name)) / 1000.0 }]
  incr ::running -1
}

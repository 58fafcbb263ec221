# Timing sessions for the own checks

fconfigure stdout -buffering line
set script_folder [file dirname [file normalize [info script]]]
set root [file dirname $script_folder]
set modes {func shift capture bist}

# Read key and value pairs from the command line, each key required. An optional modes entry
# narrows the modes, for a rerun of one.
proc read_arguments {arguments keys} {
  if {[llength $arguments] % 2} {
    error "arguments must be key and value pairs: $arguments"
  }
  if {[dict exists $arguments modes]} {
    set ::modes [dict get $arguments modes]
  }
  foreach key $keys {
    if {![dict exists $arguments $key]} {
      error "missing argument $key (needs: $keys)"
    }
  }
  return $arguments
}

# Return a message for each input file of the levels that is missing: the database, the
# parasitics of each corner unless they are estimated, and the slice views that the top reads
proc missing_inputs {options levels corners} {
  set missing {}
  foreach level $levels {
    set prefix [dict get {ctrc_slice slice ctrc_top top} $level]
    set files [list [dict get $options ${prefix}_odb]]
    set parasitics [dict get $options ${prefix}_parasitics]
    foreach corner $corners {
      if {$parasitics ne "placement"} {
        lappend files $parasitics/parasitics/[dict get {slow SS typical TT fast FF} $corner].spef
      }
      if {$level eq "ctrc_top"} {
        lappend files [dict get $options slice_views]/ctrc_slice_$corner.lib
      }
    }
    foreach file $files {
      if {![file exists $file]} {
        lappend missing "no file $file"
      }
    }
  }
  return $missing
}

# Run commands two at a time, each on one thread, with its output in its log. A command is a
# list of log file, environment settings and command words.
proc run_in_pairs {commands} {
  foreach {first second} $commands {
    set script ""
    foreach command [list $first $second] {
      if {$command eq ""} continue
      lassign $command log environment words
      set quoted [lmap word [list env {*}$environment {*}$words] {string cat ' $word '}]
      append script "[join $quoted { }] > '$log' 2>&1 & "
    }
    catch {exec bash -c "${script}wait"}
  }
}

# Return the command of one clock report session on a level, mode and corner
proc clock_command {out level mode corner odb parasitics views {source_slew ""}} {
  file mkdir $out
  set environment [list CTRC_ROOT=$::root CLOCK_LEVEL=$level CLOCK_MODE=$mode CLOCK_CORNER=$corner \
    CLOCK_ODB=[file normalize $odb] CLOCK_PARASITICS=$parasitics SLICE_VIEWS=[file normalize $views] \
    OWN_LIBRARIES=[file normalize $out/liberty]]
  if {$source_slew ne ""} {
    lappend environment CLOCK_SOURCE_SLEW=$source_slew
  }
  set words [list openroad -exit -no_splash -threads 1 $::script_folder/clock_report.tcl]
  return [list [file normalize $out/${level}_${mode}_$corner.log] $environment $words]
}

# Return the report lines of a clock session without their prefix. An error, a missing input
# or a report that does not end is thrown as an error.
proc clock_lines {command} {
  set log [lindex $command 0]
  if {![file exists $log]} {
    error "no log $log"
  }
  set channel [open $log]
  set lines {}
  set done 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Error|\[ERROR)} $line]} {
      close $channel
      error "[file tail $log]: $line"
    }
    if {[regexp {^clock: (.*)$} $line -> text]} {
      if {$text eq "done"} {
        set done 1
      }
      lappend lines $text
    }
  }
  close $channel
  if {!$done} {
    error "[file tail $log] did not end; see $log"
  }
  return $lines
}

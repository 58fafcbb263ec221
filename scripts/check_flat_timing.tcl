# Flat timing across the hierarchy

source [file join [file dirname [info script]] clock_sessions.tcl]
set options [read_arguments $argv {slice_netlist top_netlist slice_parasitics top_parasitics out}]
set out [dict get $options out]
file mkdir $out
set failures {}

foreach path [list [dict get $options slice_netlist] [dict get $options top_netlist]] {
  if {![file exists $path]} {
    puts "flat_timing: FAIL (no netlist $path)"
    exit 1
  }
}

# Time each mode at the slow and the fast corner, each in a session of its own
foreach mode $modes {
  set commands {}
  foreach corner {slow fast} {
    set environment [list CTRC_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=[file normalize $out] \
      OWN_LIBRARIES=[file normalize $out/liberty] \
      FLAT_SLICE_NETLIST=[file normalize [dict get $options slice_netlist]] \
      FLAT_TOP_NETLIST=[file normalize [dict get $options top_netlist]] \
      FLAT_SLICE_RUN=[dict get $options slice_parasitics] FLAT_TOP_RUN=[dict get $options top_parasitics]]
    set words [list sta -no_splash -threads 1 -exit $script_folder/flat_report.tcl]
    dict set commands $corner [list [file normalize $out/${mode}_$corner.log] $environment $words]
  }
  puts "flat_timing: timing $mode at slow and fast"
  run_in_pairs [dict values $commands]

  # Read each session's figures
  foreach corner {slow fast} {
    set log [lindex [dict get $commands $corner] 0]
    set figures {}
    set done 0
    if {[file exists $log]} {
      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^flat: (setup|hold) (\S+) (\S+) (\d+)$} $line -> check worst total count]} {
          dict set figures $check [list $worst $total $count]
        } elseif {[regexp {^flat: unannotated (\d+) (\d+)$} $line -> unannotated partial]} {
          puts "flat_timing: $mode $corner: $unannotated drivers without parasitics, $partial with some pins without"
          if {$unannotated > 0} {
            lappend failures "$mode $corner: $unannotated drivers without parasitics"
          }
        } elseif {$line eq "flat: done"} {
          set done 1
        } elseif {[regexp {^(Error|\[ERROR)} $line]} {
          puts "flat_timing: $mode $corner: $line"
          set done 0
          break
        }
      }
      close $channel
    }
    if {!$done || [dict size $figures] != 2} {
      lappend failures "$mode $corner not timed; see $log"
      continue
    }
    dict for {check entry} $figures {
      lassign $entry worst total count
      set verdict [expr {$worst >= 0 ? "ok" : "violated"}]
      puts [format "flat_timing: %-7s %-4s %-5s WNS %8.1f ps, TNS %10.1f ps, %d endpoints failing %s" \
        $mode $corner $check $worst $total $count $verdict]
      if {$worst < 0} {
        lappend failures [format "%s %s %s WNS %.1f ps" $mode $corner $check $worst]
      }
    }
  }
}

if {[llength $failures]} {
  puts "flat_timing: FAIL ([join $failures {; }]); paths in $out"
  exit 1
}
puts "flat_timing: PASS (setup and hold met flat in every mode at slow and fast)"

# Scan shift simulation of the final netlists

fconfigure stdout -buffering line
set script_folder [file dirname [file normalize [info script]]]
set root [file dirname $script_folder]
if {[llength $argv] % 2} {
  puts "scan_shift: FAIL (arguments must be key and value pairs)"
  exit 1
}
set options $argv
set failures {}

# Read a chain order file: a line for each element from the scan input on, with its chain,
# position, instance and polarity. Lockup latches (scan_lockup*) take no cycle.
proc read_chains {path} {
  if {![file exists $path]} {
    error "no chain order $path"
  }
  set chains {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(inverting|non-inverting)$} $line -> chain position instance polarity]} {
      close $channel
      error "$path: unreadable line '$line'"
    }
    if {![dict exists $chains $chain]} {
      dict set chains $chain {0 0}
    }
    lassign [dict get $chains $chain] flops inversions
    if {![string match scan_lockup* $instance]} {
      incr flops
    }
    if {$polarity eq "inverting"} {
      incr inversions
    }
    dict set chains $chain [list $flops $inversions]
  }
  close $channel
  return $chains
}

# Build the cell models at run time: the platform's files, a copy of each for the LVT and SLVT
# names, and a 10 ps delay on every register and latch output. The tree's buffers have no
# delay, so without it a register clocked later would take its neighbour's new bit.
proc write_cell_models {path} {
  set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set files [lsort [glob $folder/asap7sc7p5t_*.v]]
  if {[llength $files] != 5} {
    error "expected 5 cell model files in $folder, found [llength $files]"
  }
  lappend files $folder/empty.v
  set text ""
  foreach file $files {
    set channel [open $file]
    append text [read $channel] \n
    close $channel
  }
  regsub -all {\mbuf \((QN?),} $text {buf #(0.01) (\1,} text
  set cells [regsub -all {(?s)primitive .*?endprimitive} $text {}]
  set channel [open $path w]
  puts $channel $text
  foreach flavour {L SL} {
    puts $channel [regsub -all {_ASAP7_75t_R\M} $cells _ASAP7_75t_$flavour]
  }
  close $channel
}

if {[catch {
  foreach key {level slice_netlist slice_chains out} {
    if {![dict exists $options $key]} {
      error "missing argument $key"
    }
  }
  set level [dict get $options level]
  set out [file normalize [dict get $options out]]
  set plusargs [expr {[dict exists $options plusargs] ? [dict get $options plusargs] : ""}]
  file mkdir $out

  # Work out each chain's length and polarity. A top chain is its top segment followed by
  # segment k mod 8 of slice k / 8.
  set slice_chains [read_chains [dict get $options slice_chains]]
  if {$level eq "ctrc_slice"} {
    set chains $slice_chains
    set netlists [list [dict get $options slice_netlist]]
  } elseif {$level eq "ctrc_top"} {
    set chains {}
    dict for {chain entry} [read_chains [dict get $options top_chains]] {
      set segment [expr {$chain % 8}]
      if {![dict exists $slice_chains $segment]} {
        error "no slice chain $segment for top chain $chain"
      }
      dict set chains $chain [lmap top $entry slice [dict get $slice_chains $segment] {expr {$top + $slice}}]
    }
    set netlists [list [dict get $options slice_netlist] [dict get $options top_netlist]]
  } else {
    error "unknown level $level"
  }
  set count [dict size $chains]
  if {$count != [expr {$level eq "ctrc_top" ? 32 : 8}] || [lsort -integer [dict keys $chains]] ne [lsearch -all [lrepeat $count 0] 0]} {
    error "chains [lsort -integer [dict keys $chains]] in the order files, expected 0 to [expr {$count - 1}]"
  }
  set lengths [lmap chain [lsort -integer [dict keys $chains]] {lindex [dict get $chains $chain] 0}]
  puts "scan_shift: $level, $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

  # Write the chain table for the testbench
  set channel [open $out/scan_chains.svh w]
  puts $channel "localparam int CHAINS = $count;"
  puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
  foreach {name index type} {chain_length 0 int chain_inverted 1 bit} {
    puts $channel "function automatic $type ${name}(input int chain);"
    puts $channel "  case (chain)"
    dict for {chain entry} $chains {
      set value [lindex $entry $index]
      puts $channel "    $chain: return [expr {$index ? $value % 2 : $value}];"
    }
    puts $channel "    default: return 0;"
    puts $channel "  endcase"
    puts $channel "endfunction"
  }
  close $channel

  # Compile and run
  write_cell_models $out/cells.v
  set wrapper [dict get {ctrc_slice scan_shift_slice.sv ctrc_top scan_shift_top.sv} $level]
  set sources [list $script_folder/scan_shift_tb.sv $root/tb/ctrc_scan_protocol.sv $script_folder/$wrapper \
    {*}$netlists $out/cells.v {*}[lsort [glob $root/sim/*.v]]]
  foreach source $sources {
    if {![file exists $source]} {
      error "no file $source"
    }
  }
  puts "scan_shift: compiling [join $netlists {, }]"
  if {[catch {exec iverilog -g2012 -s scan_shift_tb -I $out -o $out/shift.vvp {*}$sources >& $out/compile.log}]} {
    error "compile failed; see $out/compile.log"
  }
  puts "scan_shift: simulating"
  set simulation [open |[list vvp -n $out/shift.vvp {*}$plusargs 2>@1]]
  set log [open $out/simulation.log w]
  set passed ""
  set violations ""
  while {[gets $simulation line] >= 0} {
    puts $log $line
    if {[regexp {^(scan_shift|scan_protocol|ERROR): } $line]} {
      puts $line
      regexp {^scan_shift: (\d+) of (\d+) chains passed$} $line -> passed total
      regexp {^scan_protocol: .* (\d+) violations$} $line -> violations
    }
  }
  close $log
  catch {close $simulation}
  if {$passed eq ""} {
    error "the simulation did not end; see $out/simulation.log"
  }
  if {$passed != $count || $total != $count} {
    lappend failures "$passed of $count chains shift correctly"
  }

  # Hold the tester to the protocol that the scan exceptions rest on
  if {$violations eq ""} {
    lappend failures "the protocol checker gave no summary"
  } elseif {$violations > 0} {
    lappend failures "$violations scan protocol violations"
  }
} message]} {
  puts "scan_shift: FAIL ($message)"
  exit 1
}
if {[llength $failures]} {
  puts "scan_shift: FAIL ([join $failures {; }])"
  exit 1
}
puts "scan_shift: PASS (every one of the $count chains of $level shifts its pattern through, and the tester keeps the scan protocol)"

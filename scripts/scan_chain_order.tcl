# Scan chain order from the final layouts

fconfigure stdout -buffering line
set script_folder [file dirname [file normalize [info script]]]
set root [file dirname $script_folder]
source $script_folder/read_layout.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Name a file by its path in the repository. The build folder is a link, so a path through its
# target is named through the link as well.
proc repository_path {path} {
  set full [file normalize $path]
  set build [file dirname [file normalize $::root/build/x]]
  foreach {folder prefix} [list $build build/ $::root ""] {
    if {[string first $folder/ $full] == 0} {
      return $prefix[string range $full [string length $folder/] end]
    }
  }
  return $full
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Return the chain elements that a net feeds, through buffers, hold buffers and inverters: the
# scan input of a flop, the data input of a lockup latch, the scan input pin of a hardened block
# or a scan output port. Each comes with the inverters passed on the way.
proc chain_loads {net} {
  set loads {}
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend loads [list port $port $inverters]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list block $term $inverters]
        }
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend loads [list flop $term $inverters]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend loads [list lockup $term $inverters]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> family]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          if {$family eq "INV"} {
            lappend queue [list [$output getNet] [concat $inverters [list [plain_name $inst]]]]
          } else {
            lappend queue [list [$output getNet] $inverters]
          }
        }
      }
    }
  }
  return $loads
}

# Follow one segment from a net, by the scan connections, until it leaves through an output port
# or enters a hardened block. Return its elements, each a kind and a name, and where it stopped.
proc trace_segment {label net} {
  set elements {}
  set seen {}
  set last "its start"
  while {1} {
    if {$net eq "NULL"} {
      error "$label: the chain is open after $last"
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "$label: net [plain_name $net] after $last feeds [llength $loads] chain elements"
    }
    lassign [lindex $loads 0] kind object inverters
    foreach inverter $inverters {
      lappend elements [list inverter $inverter]
    }
    if {$kind in {port block}} {
      return [list $elements $kind $object]
    }
    set inst [$object getInst]
    set name [plain_name $inst]
    if {[dict exists $seen $name]} {
      error "$label: the chain returns to $name"
    }
    dict set seen $name 1
    lappend elements [list $kind $name]
    set last $name
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
}

# Trace segment k of the slice, from its scan_in[k] port to its scan_out[k] port
proc slice_segment {slice k} {
  if {[dict exists $::slice_segments $k]} {
    return [dict get $::slice_segments $k]
  }
  set port [$slice findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    error "slice: no port scan_in\[$k\]"
  }
  lassign [trace_segment "slice segment $k" [$port getNet]] elements kind object
  if {$kind ne "port"} {
    error "slice segment $k enters [plain_name [$object getInst]]"
  }
  if {[plain_name $object] ne "scan_out\[$k\]"} {
    error "slice segment $k leaves through [plain_name $object], not scan_out\[$k\]"
  }
  dict set ::slice_segments $k $elements
  return $elements
}

# Read a chain order file of the flow: chain, position, instance and polarity on each line
proc read_chain_list {path} {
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
    dict lappend chains $chain [list $instance $polarity]
    if {[llength [dict get $chains $chain]] != $position} {
      close $channel
      error "$path: chain $chain has position $position out of turn"
    }
  }
  close $channel
  return $chains
}

# Return the first difference between a traced segment and the flow's list, or nothing
proc segment_difference {elements listed} {
  set traced {}
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      lappend traced [list $name inverting]
    } elseif {$kind eq "lockup"} {
      lappend traced [list $name non-inverting]
    } else {
      return "inverter $name on the chain, which the list does not hold"
    }
  }
  set flops_traced [llength [lsearch -all -index 1 $traced inverting]]
  set flops_listed [llength [lsearch -all -index 1 $listed inverting]]
  if {$flops_traced != $flops_listed} {
    return "$flops_traced flops in the database, $flops_listed in the list"
  }
  if {[llength $traced] != [llength $listed]} {
    return "[llength $traced] elements in the database, [llength $listed] in the list"
  }
  for {set position 0} {$position < [llength $traced]} {incr position} {
    set entry [lindex $traced $position]
    set other [lindex $listed $position]
    if {$entry ne $other} {
      return "position [expr {$position + 1}] is [lindex $entry 0] in the database, [lindex $other 0] in the list"
    }
  }
  return ""
}

if {[catch {
  set top_odb [setting SCAN_ORDER_TOP_ODB $root/build/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.odb]
  set slice_odb [setting SCAN_ORDER_SLICE_ODB $root/build/flow/ctrc_slice/results/asap7/ctrc_slice/base/6_final.odb]
  set top_list [setting SCAN_ORDER_TOP_CHAINS [file dirname $top_odb]/scan_chains.txt]
  set slice_list [setting SCAN_ORDER_SLICE_CHAINS [file dirname $slice_odb]/scan_chains.txt]
  set check [setting SCAN_ORDER_CHECK ""]
  set out [setting SCAN_ORDER_OUT $root/doc/scan_chains.txt]

  # Read both layouts
  set top [read_block $top_odb]
  set slice [read_block $slice_odb]
  set ::slice_segments {}

  # Trace every chain of the top, through the slice segment that it enters
  set chains [llength [lsearch -all [lmap port [$top getBTerms] {plain_name $port}] {scan_in\[*\]}]]
  if {$chains == 0} {
    error "[$top getName] has no scan_in ports"
  }
  puts "scan_order: tracing $chains chains of [$top getName]"
  set summary {}
  set details {}
  set top_segments {}
  set slice_users {}
  for {set k 0} {$k < $chains} {incr k} {
    set port [$top findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
      error "no port scan_in\[$k\]"
    }
    set elements [list [list port "scan_in\[$k\]"]]
    set top_elements {}
    set slices {}
    set net [$port getNet]
    while {1} {
      lassign [trace_segment "chain $k" $net] part kind object
      lappend elements {*}$part
      lappend top_elements {*}$part
      if {$kind eq "port"} {
        set out_port [plain_name $object]
        lappend elements [list port $out_port]
        break
      }

      # Enter the block on scan_in[s], list its segment s and leave on its scan_out[s]
      set inst [plain_name [$object getInst]]
      set pin [[$object getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
        error "chain $k enters $inst on $pin"
      }
      lappend elements [list pin $inst/$pin]
      foreach element [slice_segment $slice $segment] {
        lappend elements [list [lindex $element 0] $inst/[lindex $element 1]]
      }
      lappend elements [list pin "$inst/scan_out\[$segment\]"]
      lappend slices [list $inst $segment]
      dict lappend slice_users $segment $k
      set net [[[$object getInst] findITerm "scan_out\[$segment\]"] getNet]
    }
    if {$out_port ne "scan_out\[$k\]"} {
      error "chain $k leaves on $out_port, not scan_out\[$k\]"
    }
    dict set top_segments $k $top_elements

    # Number the flops and latches in shift order
    set flops 0
    set lockups 0
    set position 0
    foreach element $elements {
      lassign $element kind name
      if {$kind eq "flop"} {
        incr flops
      } elseif {$kind eq "lockup"} {
        incr lockups
      }
      set number [expr {$kind in {flop lockup} ? [incr position] : "-"}]
      lappend details "$k $number $kind $name"
    }
    set through [join [lmap entry $slices {format "%s segment %d" {*}$entry}] ", "]
    if {![llength $slices]} {
      set through "no slice"
    }
    lappend summary [format "chain %d scan_in\[%d\] %s slice %s flops %d lockups %d" \
      $k $k $out_port [expr {[llength $slices] ? [join [join $slices] " "] : "-"}] $flops $lockups]
    puts "scan_order: chain $k from scan_in\[$k\] through $through to $out_port, $flops flops, $lockups lockup latches"
  }
  set lengths [lmap line $summary {lindex $line end-2}]
  puts "scan_order: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

  # Hold the traced order to the flow's chain lists
  set differences {}
  set listed [read_chain_list $top_list]
  puts "scan_order: comparing with [repository_path $top_list]"
  dict for {k elements} $top_segments {
    if {![dict exists $listed $k]} {
      lappend differences "top chain $k is not in [repository_path $top_list]"
      continue
    }
    set difference [segment_difference $elements [dict get $listed $k]]
    if {$difference ne ""} {
      lappend differences "top chain $k: $difference"
    }
  }
  foreach k [dict keys $listed] {
    if {![dict exists $top_segments $k]} {
      lappend differences "top chain $k of the list is not in the database"
    }
  }
  set listed [read_chain_list $slice_list]
  puts "scan_order: comparing with [repository_path $slice_list]"
  foreach segment [lsort -integer [dict keys $listed]] {
    if {![dict exists $::slice_segments $segment]} {
      lappend differences "slice chain $segment of the list is entered by no top chain"
      continue
    }
    set difference [segment_difference [dict get $::slice_segments $segment] [dict get $listed $segment]]
    if {$difference ne ""} {
      lappend differences "slice chain $segment: $difference"
    }
  }
  dict for {segment users} $slice_users {
    if {![dict exists $listed $segment]} {
      lappend differences "slice chain $segment, entered by top chain [join $users {, }], is not in the list"
    }
  }
  if {[llength $differences]} {
    foreach difference $differences {
      puts "scan_order: $difference"
    }
    error "the databases differ from the flow's chain lists"
  }
  puts "scan_order: every chain has the order and length of the flow's lists"

  # Write the order, to a temporary file when checking
  set text "# Scan chain order of [$top getName] with its [$slice getName] instances\n"
  append text "# Written by scripts/scan_chain_order.tcl from [repository_path $top_odb]\n"
  append text "# and [repository_path $slice_odb]\n"
  append text "#\n"
  append text "# Each chain is listed in shift order from its scan input port to its scan output port.\n"
  append text "# Scan flops have a QN output alone, so every flop inverts. Lockup latches do not invert\n"
  append text "# and take no shift cycle. Slice cells carry the slice instance's name.\n"
  append text "#\n"
  append text "# chain scan_in scan_out slice instance and segment, flops, lockup latches\n"
  append text [join $summary \n]\n
  append text "#\n"
  append text "# chain position kind instance or pin\n"
  append text [join $details \n]\n
  if {$check ne ""} {
    set channel [file tempfile written scan_chains.txt]
  } else {
    set written $out.[pid]
    set channel [open $written w]
  }
  puts -nonewline $channel $text
  close $channel

  if {$check eq ""} {
    file rename -force $written $out
    puts "scan_order: wrote [repository_path $out]"
  } else {

    # Compare with the committed order line by line
    if {![file exists $check]} {
      error "no committed order $check"
    }
    set channel [open $check]
    set committed [split [read $channel] \n]
    close $channel
    set current [split $text \n]
    set count 0
    set length [expr {max([llength $current], [llength $committed])}]
    for {set number 0} {$number < $length} {incr number} {
      set line [lindex $current $number]
      set other [lindex $committed $number]
      if {$line ne $other && [incr count] <= 5} {
        puts "scan_order: line [expr {$number + 1}] is '$other' in [repository_path $check], '$line' in the databases"
      }
    }
    if {$count} {
      error "[repository_path $check] differs from the databases in $count lines, and the current order is in $written"
    }
    file delete $written
    puts "scan_order: [repository_path $check] matches the databases"
  }
} message]} {
  puts "scan_order: FAIL ($message)"
  exit 1
}
puts "scan_order: PASS"

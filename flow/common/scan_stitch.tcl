# Scan chain stitching

# Settings, each an environment variable:
#   CTRC_SCAN_CHAINS    number of chains (8)
#   CTRC_SCAN_IN        scan input port of chain k is NAME[k] (scan_in)
#   CTRC_SCAN_OUT       scan output port of chain k is NAME[k] (scan_out), unless CTRC_SCAN_SINKS is set
#   CTRC_SCAN_SINKS     per chain, the pin that the chain ends on: a port, or INSTANCE/PIN such as
#                       u_slice0/scan_in[3]; the pin is taken off its net and fed by the lockup latch
#   CTRC_SCAN_FEEDS     per chain, INSTANCE/PIN that must drive scan output port NAME[k]; a port
#                       that is driven by a constant is connected to that pin
#   CTRC_SCAN_EXCLUDE   instance patterns kept out of every chain
#   CTRC_SCAN_NOT_LAST  instance patterns that may not end a chain or a clock domain's part of one, which
#                       a lockup latch follows (synchroniser first stages)
#   CTRC_SCAN_SPLIT     x or y for stripes along that axis, grid for recursive bisection (x)
#   CTRC_SCAN_LOCKUP    lockup latch master (DLLx1_ASAP7_75t_R)
# The chain order is written to RESULTS_DIR/scan_chains.txt, a line for each element from the
# scan input on: chain, position, instance (as in the Verilog netlist), and whether it inverts.

proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc scan_pin {block name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "scan: no pin $name"
    }
    return [$inst findITerm $pin_name]
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  return $port
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Split flops into groups of the given sizes, as stripes along one axis or by bisection
proc scan_split {flops sizes axis} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set index [expr {$axis eq "x" ? 1 : 2}]
  if {$axis eq "grid"} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
  }
  set sorted [lsort -integer -index $index $flops]
  if {$axis ne "grid"} {
    set groups {}
    set start 0
    foreach size $sizes {
      lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
      incr start $size
    }
    return $groups
  }
  set half [expr {[llength $sizes] / 2}]
  set first [lrange $sizes 0 [expr {$half - 1}]]
  set count [tcl::mathop::+ {*}$first]
  return [concat \
    [scan_split [lrange $sorted 0 [expr {$count - 1}]] $first grid] \
    [scan_split [lrange $sorted $count end] [lrange $sizes $half end] grid]]
}

# Find the clock domain of a flop: the clock net, traced back through buffers, inverters and
# clock gates, but not through a clock mux
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set clock [$net getName]
  if {[dict exists $::scan_domains $clock]} {
    return [dict get $::scan_domains $clock]
  }
  while {$net ne "NULL" && [set driver [scan_driver $net]] ne "NULL"} {
    set cell [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|ICG|HB)} [$cell getName]]} break
    set input [[$driver getInst] findITerm [expr {[string match ICG* [$cell getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  dict set ::scan_domains $clock [$net getName]
  return [$net getName]
}

# Order a group by nearest neighbour from a start point
proc scan_order {group x y} {
  set left $group
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set position 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set next [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $next
    lassign $next -> x y
  }
  return $order
}

# Place a lockup latch at a point in the core, on a flop's clock, fed by the given net
proc scan_lockup {block master name flop net location} {
  set lockup [odb::dbInst_create $block $master $name]
  [$lockup findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$lockup findITerm D] connect $net
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  return $lockup
}

set block [ord::get_db_block]
set ::scan_domains {}
set chains [scan_setting CTRC_SCAN_CHAINS 8]
set in_name [scan_setting CTRC_SCAN_IN scan_in]
set out_name [scan_setting CTRC_SCAN_OUT scan_out]
set excluded [scan_setting CTRC_SCAN_EXCLUDE {}]
set not_last [scan_setting CTRC_SCAN_NOT_LAST {}]
set axis [scan_setting CTRC_SCAN_SPLIT x]
set lockup_master [[ord::get_db] findMaster [scan_setting CTRC_SCAN_LOCKUP DLLx1_ASAP7_75t_R]]
if {$lockup_master eq "NULL"} {
  error "scan: no lockup latch master"
}
set buffer_master [[ord::get_db] findMaster [lindex [scan_setting MIN_BUF_CELL_AND_PORTS BUFx2_ASAP7_75t_R] 0]]
set sinks [scan_setting CTRC_SCAN_SINKS [lmap k [lsearch -all [lrepeat $chains 0] 0] {format {%s[%d]} $out_name $k}]]
set feeds [scan_setting CTRC_SCAN_FEEDS {}]
if {[llength $sinks] != $chains || ([llength $feeds] && [llength $feeds] != $chains)} {
  error "scan: sinks and feeds need one entry per chain"
}

# Collect scan flops with an open scan input, at their placed locations
set flops {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {[scan_matches [$inst getName] $excluded]} continue
  if {[$scan_input getNet] ne "NULL"} {
    error "scan: [$inst getName]/SI is already connected"
  }
  lappend flops [list $inst {*}[scan_location $inst]]
}
if {[llength $flops] < $chains} {
  error "scan: [llength $flops] scan flops for $chains chains"
}
puts "scan: [llength $flops] flops in $chains chains"

# Cut the flops into equal groups, one flop apart at most
set total [llength $flops]
set sizes [lmap k [lsearch -all [lrepeat $chains 0] 0] {
  expr {$total / $chains + ($k < $total % $chains)}
}]
set groups [scan_split $flops $sizes $axis]

# Give every group's flops of each clock domain one that may end that domain's part of the chain.
# Where all of a group's flops of a domain are forbidden at an end (two synchronisers' first
# stages alone in one group on the ahb clock, top-p11), one of them changes places with the
# nearest flop of that domain that may end a part, from a group that keeps another such flop.
proc scan_domain_members {group domain} {
  set members {}
  foreach flop $group {
    if {[scan_domain [lindex $flop 0]] eq $domain} {
      lappend members $flop
    }
  }
  return $members
}
proc scan_allowed {members not_last} {
  set allowed {}
  foreach flop $members {
    if {![scan_matches [[lindex $flop 0] getName] $not_last]} {
      lappend allowed $flop
    }
  }
  return $allowed
}
for {set g 0} {$g < $chains} {incr g} {
  set domains_here [lsort -unique [lmap flop [lindex $groups $g] {scan_domain [lindex $flop 0]}]]
  foreach domain $domains_here {
    set members [scan_domain_members [lindex $groups $g] $domain]
    if {[llength [scan_allowed $members $not_last]]} continue
    set forbidden [lindex $members 0]
    lassign $forbidden -> fx fy
    set best {}
    for {set h 0} {$h < $chains} {incr h} {
      if {$h == $g} continue
      set allowed [scan_allowed [scan_domain_members [lindex $groups $h] $domain] $not_last]
      if {[llength $allowed] < 2} continue
      foreach flop $allowed {
        lassign $flop -> x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $h $flop]
        }
      }
    }
    if {$best eq ""} {
      error "scan: no flop of domain $domain can end its part in group $g"
    }
    lassign $best -> h flop
    set here [lindex $groups $g]
    set there [lindex $groups $h]
    set here [lreplace $here [lsearch -exact $here $forbidden] [lsearch -exact $here $forbidden] $flop]
    set there [lreplace $there [lsearch -exact $there $flop] [lsearch -exact $there $flop] $forbidden]
    lset groups $g $here
    lset groups $h $there
    puts "scan: [[lindex $forbidden 0] getName] and [[lindex $flop 0] getName] change groups"
  }
}

# Give each group to the nearest free scan input, closest pairs first
set pairs {}
for {set g 0} {$g < $chains} {incr g} {
  set group [lindex $groups $g]
  set cx [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double([llength $group])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / double([llength $group])}]
  for {set k 0} {$k < $chains} {incr k} {
    lassign [scan_location [scan_pin $block [format {%s[%d]} $in_name $k]]] px py
    lappend pairs [list [expr {abs($cx - $px) + abs($cy - $py)}] $g $k]
  }
}
set group_of {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair -> g k
  if {[dict exists $group_of $k] || [dict exists $taken $g]} continue
  dict set group_of $k $g
  dict set taken $g 1
}

# Stitch each chain from its scan input through its flops and a lockup latch to its sink
set handoff [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handoff "# chain position instance polarity"
for {set k 0} {$k < $chains} {incr k} {
  set source [scan_pin $block [format {%s[%d]} $in_name $k]]
  set sink [scan_pin $block [lindex $sinks $k]]

  # Take a sink pin off the net that it shares with the scan input in the RTL
  if {[string match */* [lindex $sinks $k]]} {
    $sink disconnect
  }

  # Start behind the scan input's port buffer, if there is one
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$source getName]]
    $source connect $net
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [expr {[$net getNet] ne "NULL" ? [$net getNet] : $net}]
  } else {
    # Give a scan input that placement left unbuffered a buffer of its own. A chain's first
    # flop on the port's own wire missed hold by 7.9 ps at SS in sign-off, where the flow's
    # estimate had met it.
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
    [$buffer findITerm A] connect $net
    set net [scan_net $block "scan_in_buffer_${k}_y"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[scan_location $source]
    $buffer setPlacementStatus PLACED
  }

  # Order by nearest neighbour, one clock domain after another, and keep a forbidden flop
  # off the end of each domain's part
  lassign [scan_location $source] x y
  set domains {}
  foreach flop [lindex $groups [dict get $group_of $k]] {
    dict lappend domains [scan_domain [lindex $flop 0]] $flop
  }
  set order {}
  set sizes_by_domain [lmap {domain members} $domains {list [llength $members] $domain}]
  set entries [lsort -integer -decreasing -index 0 $sizes_by_domain]
  foreach entry $entries {
    set part [scan_order [dict get $domains [lindex $entry 1]] $x $y]

    # A lockup latch follows every domain's part, so a forbidden flop may not end one: swap it
    # with the part's last flop that may end it. The chain's end alone was kept free before, by
    # moving the forbidden flop to the chain's start, where it ended the first domain's part or
    # left a second forbidden flop at the end; two synchronisers' first stages before a lockup
    # latch failed sign-off's crossings check on top-r5.
    if {[scan_matches [[lindex $part end 0] getName] $not_last]} {
      set allowed -1
      for {set i [expr {[llength $part] - 2}]} {$i >= 0} {incr i -1} {
        if {![scan_matches [[lindex $part $i 0] getName] $not_last]} {
          set allowed $i
          break
        }
      }
      if {$allowed < 0} {
        error "scan: chain $k: every flop of domain [lindex $entry 1] may not end its part"
      }
      set kept [lindex $part $allowed]
      set part [lreplace $part $allowed $allowed [lindex $part end]]
      set part [lreplace $part end end $kept]
    }
    lappend order {*}$part
    lassign [lindex $part end] -> x y
  }

  set position 0
  set previous ""
  foreach flop $order {
    set inst [lindex $flop 0]

    # Put a lockup latch, clocked like the flop before it, where the chain changes domain
    if {$previous ne "" && [scan_domain $inst] ne [scan_domain $previous]} {
      set lockup [scan_lockup $block $lockup_master "scan_lockup_${k}_$position" $previous $net [scan_location $previous]]
      puts $handoff "$k [incr position] [$lockup getName] non-inverting"
      set net [scan_net $block "[$lockup getName]_q"]
      [$lockup findITerm Q] connect $net
    }
    set previous $inst
    [$inst findITerm SI] connect $net
    puts $handoff "$k [incr position] [string map {\\ {}} [$inst getName]] inverting"
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [scan_net $block "scan_chain${k}_$position"]
      $output connect $net
    }
  }

  # Close the chain with a lockup latch, clocked like the last flop. It is open while the
  # clock is low, so it holds the last flop's bit through the high phase. It is placed at the
  # sink, because its output leaves half a cycle after the falling edge, while the path from
  # the last flop has nearly a whole cycle.
  set lockup [scan_lockup $block $lockup_master "scan_lockup_$k" [lindex $order end 0] $net [scan_location $sink]]
  puts $handoff "$k [incr position] [$lockup getName] non-inverting"

  # Feed the sink. A scan output port reaches the latch through its port buffer, whose
  # constant input from the RTL is removed.
  if {[$sink getNet] eq "NULL"} {
    set out_net [scan_net $block "scan_lockup_${k}_q"]
    $sink connect $out_net
  } else {
    set out_net [$sink getNet]
    while {[set driver [scan_driver $out_net]] ne "NULL" && [scan_is_buffer [$driver getInst]]} {
      set out_net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] > 2} {
      error "scan: the constant behind [lindex $sinks $k] has other loads"
    }
    if {[set driver [scan_driver $out_net]] ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan: [lindex $sinks $k] is driven by [[$driver getInst] getName]"
      }
      odb::dbInst_destroy [$driver getInst]
    }

    # Give a port that placement left unbuffered a buffer of its own
    if {[$sink getNet] eq $out_net} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
      [$buffer findITerm Y] connect $out_net
      set out_net [scan_net $block "scan_lockup_${k}_q"]
      [$buffer findITerm A] connect $out_net
      $buffer setLocation {*}[$lockup getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  [$lockup findITerm Q] connect $out_net
  puts "scan: chain $k from [$source getName] through $position elements to [lindex $sinks $k]"
}
close $handoff

# Connect the scan outputs of lower levels to the scan output ports
for {set k 0} {$k < [llength $feeds]} {incr k} {
  set pin [scan_pin $block [lindex $feeds $k]]
  set port [scan_pin $block [format {%s[%d]} $out_name $k]]
  set net [$port getNet]
  while {[set driver [scan_driver $net]] ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$pin getNet] eq $net} continue
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  } elseif {$driver ne "NULL"} {
    error "scan: [$port getName] is driven by [[$driver getInst] getName], not [lindex $feeds $k]"
  }
  $pin disconnect
  $pin connect $net
  puts "scan: [lindex $feeds $k] drives [$port getName]"
}
global_connect

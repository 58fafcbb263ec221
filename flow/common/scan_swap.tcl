# Scan flop swap

# Swap every plain flop for the scan flop of the same drive and threshold, and tie its scan
# enable. The scan input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net in [$block getName]"
}
set excluded [expr {[info exists ::env(CTRC_SCAN_EXCLUDE)] ? $::env(CTRC_SCAN_EXCLUDE) : {}}]
set swapped 0
set kept {}
set plain {}
foreach inst [$block getInsts] {
  if {![string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[llength [lmap pattern $excluded {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    lappend kept $name
    continue
  }
  lappend plain $inst
}
foreach inst $plain {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive threshold
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop SDFHx${drive}_ASAP7_75t_$threshold"
  }

  # Replace the instance under the same name, because odb swaps only masters with equal pins
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept out of scan"
foreach name $kept {
  puts "scan: not scanned $name"
}

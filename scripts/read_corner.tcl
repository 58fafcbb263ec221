# Corner libraries and parasitics

set corner_stems {slow SS typical TT fast FF}

# Read the kit's cells in every threshold flavour the flow uses, then the given macro views
proc read_corner_libraries {corner macro_libraries} {
  set stem [dict get $::corner_stems $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach {part version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      read_liberty $folder/asap7sc7p5t_${part}_${flavour}_${stem}_nldm_$version
    }
    read_liberty [mended_registers $folder/asap7sc7p5t_SEQ_${flavour}_${stem}_nldm_220123.lib]
  }
  foreach library $macro_libraries {
    if {![file exists $library]} {
      error "no macro view $library"
    }
    read_liberty $library
  }
}

# Return a run-time copy of a register library whose clock gates pass the rising edge. The kit
# puts a condition on the gate's falling arc, which makes the timer drop its default arc, so a
# gate held open by case analysis (SE in shift) would leave its registers unclocked.
proc mended_registers {library} {
  set folder $::env(OWN_LIBRARIES)
  set copy $folder/[file tail $library]
  if {![file exists $copy]} {
    file mkdir $folder
    set channel [open $library]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "no clock gate arc to mend in $library"
    }
    set part $copy.[pid]
    set channel [open $part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $part $copy
  }
  return $copy
}

# Return the SPEF file of a corner in a sign-off run folder, which must exist
proc corner_spef {run_folder corner} {
  set spef $run_folder/parasitics/[dict get $::corner_stems $corner].spef
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  return $spef
}

# Read parasitics with the divider the extractor wrote, which is '|' where names hold '/'
proc read_corner_spef {spef args} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

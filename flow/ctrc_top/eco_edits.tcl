# The top's ECO edits on extracted parasitics, for the ECO round in the route stage's session
# (route_eco.tcl) and for the ECO variant on a routed database (eco.tcl)
#
# Delay the slice clock pins that the final slice views leave early, repair slew and capacitance,
# then setup, then hold on the balanced tree. The tree was balanced to the views at hand when it
# was built; one pass on the extracted parasitics serves, since the new nets are short. The top
# had no repair after its detailed route, and sign-off read 682 pins over the slew limit at SS on
# it (run top-s6). Setup is repaired here, on extracted parasitics, since the global routes'
# estimate read it far worse than placement did and misled the repair there.
proc top_eco_edits {} {
  # The signal slew limit that the global route stage sets (route.tcl), on every pin
  set_max_transition 320 [current_design]
  balance_core_tree $::env(CTRC_CLOCK_TOLERANCE) 1 $::env(CTRC_CLOCK_WIRE) u_slice*/core_clk {}
  repair_clock_slew $::env(CTRC_CLOCK_SLEW) $::env(CTRC_CLOCK_WIRE)
  upsize_output_drivers [expr {0.8 * 320}]
  repair_design
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(CTRC_PLACE_REPAIR_PASSES) -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Swap each buffer that drives an output port's wire, and reads more than the limit (ps) at its own
# output, to the strongest buffer of its threshold flavour. The output ports lie on the die's
# south and north edges, about 150 um of wire beyond the strip over the slices, where no buffer
# can stand. The route stage sizes these buffers on the global routes' estimate; on top-r7's
# extraction 151 of its 1,881 output port drivers read over 300 ps at their output (sign-off's
# limit is 320 ps), all of them BUFx2 to BUFx4, and repair_design left them so (trial outslew).
proc upsize_output_drivers {limit} {
  set swapped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach term [[$bterm getNet] getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      if {$pin eq ""} {
        error "eco: no timing pin for the output port driver [$inst getName]"
      }
      if {[get_property $pin slew_max] <= $limit} continue
      set stronger [strongest_equivalent $master]
      if {$stronger eq $master} continue
      $inst swapMaster $stronger
      incr swapped
    }
  }
  puts "eco: $swapped output port drivers over [format %.0f $limit] ps swapped to the strongest buffer"
}

# Layout boxes for the picture

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# write the die, then every placed instance by kind
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  if {$kind eq "macro"} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name [$inst getOrient]"
  } else {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "layout_boxes: wrote $::env(LAYOUT_BOXES)"

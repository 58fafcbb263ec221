# Slice pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set top [ord::dbu_to_microns [$die yMax]]
set middle [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2.0}]

# Fix the clock pin on the M5 track nearest the midpoint of the north edge
set clock_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $top] -pin_size {0.024 0.192} -force_to_die_boundary

# Keep every other pin on the north edge, clear of the clock pin
set others [lmap term [$block getBTerms] {
  if {[$term getName] eq "core_clk" || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
set_io_pin_constraint -pin_names $others -region top:*
set clear [format "top:%.3f-%.3f" [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]]
set ::env(PLACE_PINS_ARGS) "$::env(PLACE_PINS_ARGS) -exclude $clear"
puts "pins: core_clk at x = [format %.3f $clock_x] um, [llength $others] pins on the north edge"

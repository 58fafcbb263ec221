# Routed wire length of each signal net by layer

# Write one line a net, every fifth signal net, as the name and layer and length pairs in
# database units, for scripts/wire_rc_fit.py
read_db $::env(FIT_ODB)
set block [ord::get_db_block]
set out [open $::env(FIT_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  incr count
  if {$count % 5} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # Walk the wire's paths, adding each segment to its layer
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in {6 7}} {
      set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
    } elseif {$opcode == 12} {
      break
    }
  }
  puts $out "[$net getName]\t$lengths"
}
close $out
puts "wire_rc_fit: wrote the wire lengths of [expr {$count / 5}] nets to $::env(FIT_OUT)"

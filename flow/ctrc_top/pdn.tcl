# Top power grid

# Connect every supply pin, the slices' and park queues' too
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the grid from bumps on a 50 um pitch from 25 um inside the die, VDD and VSS alternating
# along both rows and columns, with VDD at the lower left. M9 and M8 carry power alone. An offset
# counts from the core, which starts 1.08 um inside the die, to a strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 straps of the deck's widest M8 (2.0 um), VDD and VSS alternating every 3.125 um, so that a
# VDD strap lies on each bump row and every pad covers straps of both rails. A rail's straps then
# cover a third of the die, and carry its current across under the M9 straps.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -starts_with POWER -offset [expr {25.0 - $core_y}]

# M9 straps of the deck's widest M9 (2.0 um) over the whole die, VDD and VSS alternating every
# 3.333 um, so that each rail covers 30% of the die and both rails have straps under every pad.
# A VDD strap lies on the first bump column, and 50 um is seven and a half strap pitches, so the
# next column has a VSS strap on its centre line. The pitch is rounded to the nanometre grid,
# which moves the last column's straps 25 nm.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.333 -pitch 6.666 -starts_with POWER \
  -offset [expr {fmod(25.0 - $core_x, 6.666)}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the via cuts above M6 for the rule deck, which wants V6 cuts 45 nm apart, and because V8
# cuts at the default pitch break the merged GDS
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the top's M7 straps to the slices' M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ctrc_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Drop the M5 straps onto the park queues' M4 supply stripes
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid queues -layers {M4 M5}

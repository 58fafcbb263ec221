# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, whose M6 straps are the slice's supply pins. Straps 2.7 um apart on M5
# and M6 keep the longest rail run and the current through each M2 to M5 via stack small.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Cross the tag macros' M4 stripes with M5 straps 0.72 um apart. A tag macro draws about
# 5.5 mA within 14.6 x 6 um, the densest load in the slice, and the thin M4 stripes carry it
# only as far as the nearest strap.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

# Cross the major and minor macros' M4 stripes with M5 straps 1.08 um apart
define_pdn_grid -name data -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid data -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid data -layers {M4 M5}
add_pdn_connect -grid data -layers {M5 M6}

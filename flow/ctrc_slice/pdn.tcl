# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, whose M6 straps are the slice's supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Drop the M5 straps onto the SRAMs' M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeram_256x64 fakeram_256x128} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

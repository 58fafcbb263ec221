# Top final report

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out, so that
# the grid's drop can be analysed
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

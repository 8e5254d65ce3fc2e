# Final report settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the
# drop analysis of the top's mesh can run (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

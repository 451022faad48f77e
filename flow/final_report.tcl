# Resistance for M8 and M9, which the platform leaves at zero so that the grid analysis stops, from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

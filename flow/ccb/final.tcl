# M8 and M9 carry only the grid, and the platform gives them no resistance,
# which stops the drop analysis. The resistance is the extraction rules' and
# the capacitance is taken as M7's, since no signal runs there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the final drop analysis. They get
# 0.01 kohm/um, as in the grid script.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

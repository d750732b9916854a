# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the final report's
# IR drop analysis (PSM-0021). They get the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

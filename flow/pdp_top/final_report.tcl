# M8 and M9 resistance
# The platform gives the power layers M8 and M9 no resistance, which stops the final report's
# IR analysis (PSM-0021), so they get the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

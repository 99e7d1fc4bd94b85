# Wrangel-TLC final report resistances
# The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021); give them sign-off's value, in kohm per um as setRC.tcl.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M4 and above, so they are estimated on M5 rather
# than with the platform's mixed figure.
set_wire_rc -clock -layer M5

# Some stages of the flow repair without reading the cell choice, so it is
# set wherever a design is loaded.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
